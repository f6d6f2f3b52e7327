.. Written by flow/power/publish.py from build/power/route_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,355 to 1,558,263  73.5        5.6        67.9            11.8        27.60
Header       1,408,964 to 1,469,872  41.9        3.0        38.9            2.5         21.50
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   4.89        0.41          6.11           0.51          1065, 1096      yes
Power virus  VSS   5.43        0.45          6.79           0.57          1539, 1538      yes
Header       VDD   3.24        0.27          4.05           0.34          1368, 1346      yes
Header       VSS   3.94        0.33          4.93           0.41          1539, 1538      yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``ab5c123-dirty``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 290 s to build, 25 s for the workload, 41 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb``, 85 s and 94 s for the two windows
Map scale       0 to 5.5 mV in every map
==============  ================================================================================================================

.. Written by flow/power/publish.py from build/power/route_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,355 to 1,558,263  73.2        5.6        67.6            11.8        27.30
Header       1,408,964 to 1,469,872  41.7        3.0        38.7            2.5         21.30
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   4.87        0.41          6.09           0.51          1065, 1096      yes
Power virus  VSS   5.42        0.45          6.78           0.56          1562, 1538      yes
Header       VDD   3.22        0.27          4.03           0.34          1368, 1346      yes
Header       VSS   3.94        0.33          4.92           0.41          1562, 1538      yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``979897e-dirty``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 630 s to build, 38 s for the workload, 80 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb``, 171 s and 152 s for the two windows
Map scale       0 to 5.5 mV in every map
==============  ================================================================================================================

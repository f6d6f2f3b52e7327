.. Written by flow/power/publish.py from build/power/final_ext.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,355 to 1,558,263  73.2        5.6        67.6            11.8        27.30
Header       1,408,964 to 1,469,872  41.7        3.0        38.7            2.5         21.30
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   4.91        0.41          6.14           0.51          1065, 1096      yes
Power virus  VSS   5.43        0.45          6.79           0.57          1539, 1538      yes
Header       VDD   3.44        0.29          4.30           0.36          1608, 1482      yes
Header       VSS   3.94        0.33          4.93           0.41          1562, 1538      yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``25ef998``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 588 s to build, 34 s for the workload, 68 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb build/power/final_ext``, 163 s and 161 s for the two windows
Map scale       0 to 6 mV in every map
==============  ================================================================================================================

.. Written by flow/power/publish.py from build/power/route_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,421 to 1,558,263  47.4        5.6        41.8            11.8        10.50
Header       1,409,030 to 1,469,872  16.9        3.0        13.8            2.5         6.48
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   3.22        0.27          4.03           0.34          1034, 1051      yes
Power virus  VSS   3.25        0.27          4.06           0.34          1173, 1168      yes
Header       VDD   1.46        0.12          1.82           0.15          819, 1331       yes
Header       VSS   1.65        0.14          2.06           0.17          949, 1259       yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``f232b71-dirty``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 265 s to build, 17 s for the workload, 21 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb``, 59 s and 66 s for the two windows
Map scale       0 to 3.5 mV in every map
==============  ================================================================================================================

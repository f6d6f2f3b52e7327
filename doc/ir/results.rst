.. Written by flow/power/publish.py from build/power/route_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,421 to 1,558,263  47.4        5.6        41.8            11.8        10.50
Header       1,409,030 to 1,469,872  16.7        3.0        13.7            2.5         6.35
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   3.24        0.27          4.05           0.34          1038, 1051      yes
Power virus  VSS   3.37        0.28          4.22           0.35          1173, 1168      yes
Header       VDD   1.45        0.12          1.81           0.15          817, 1331       yes
Header       VSS   1.68        0.14          2.10           0.18          949, 1259       yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``13f731c-dirty``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 472 s to build, 23 s for the workload, 45 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb``, 94 s and 98 s for the two windows
Map scale       0 to 3.5 mV in every map
==============  ================================================================================================================

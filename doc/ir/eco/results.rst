.. Written by flow/power/publish.py from build/power/eco_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,355 to 1,558,263  74.0        5.6        68.4            11.8        27.80
Header       1,408,964 to 1,469,872  42.3        3.0        39.3            2.5         21.70
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   4.92        0.41          6.15           0.51          1044, 1096      yes
Power virus  VSS   5.45        0.45          6.81           0.57          1213, 1334      yes
Header       VDD   3.30        0.28          4.13           0.34          1372, 1346      yes
Header       VSS   3.92        0.33          4.90           0.41          1449, 1531      yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  =====================================================================================================================================================
Item            Value
==============  =====================================================================================================================================================
Database        ``build/eco/route/6_final.odb``
Commit          ``14d2252``
Activity        ``flow/power/activity.sh build/eco/route/6_final.odb build/power/eco_6_final/activity``, 240 s to build, 23 s for the workload, 35 s for both windows
Power and drop  ``flow/power/ir.sh build/eco/route/6_final.odb build/power/eco_6_final``, 69 s and 66 s for the two windows
Map scale       0 to 5.5 mV in every map
==============  =====================================================================================================================================================

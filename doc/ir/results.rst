.. Written by flow/power/publish.py from build/power/route_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,355 to 1,558,263  52.1        5.6        46.6            11.8        15.30
Header       1,408,964 to 1,469,872  19.0        3.0        16.0            2.5         8.61
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   3.70        0.31          4.63           0.39          830, 915        yes
Power virus  VSS   3.87        0.32          4.84           0.40          1132, 1085      yes
Header       VDD   1.73        0.14          2.17           0.18          813, 1534       yes
Header       VSS   1.93        0.16          2.41           0.20          1384, 1221      yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``89d058b-dirty``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 299 s to build, 20 s for the workload, 25 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb``, 66 s and 66 s for the two windows
Map scale       0 to 4 mV in every map
==============  ================================================================================================================

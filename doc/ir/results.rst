.. Written by flow/power/publish.py from build/power/route_6_final.

===========  ======================  ==========  =========  ==============  ==========  ==========
Window       Time (ns)               Total (mW)  Pads (mW)  Core grid (mW)  SRAMs (mW)  Clock (mW)
===========  ======================  ==========  =========  ==============  ==========  ==========
Power virus  1,497,421 to 1,558,263  47.9        5.6        42.3            11.8        11.00
Header       1,409,030 to 1,469,872  16.9        3.0        13.9            2.5         6.54
===========  ======================  ==========  =========  ==============  ==========  ==========

===========  ====  ==========  ============  =============  ============  ==============  ===========
Window       Rail  Worst (mV)  Of 1.2 V (%)  At 1.25x (mV)  At 1.25x (%)  Worst pin (um)  Within 1.6%
===========  ====  ==========  ============  =============  ============  ==============  ===========
Power virus  VDD   3.61        0.30          4.51           0.38          812, 1051       yes
Power virus  VSS   3.74        0.31          4.68           0.39          1529, 1289      yes
Header       VDD   2.03        0.17          2.54           0.21          821, 1542       yes
Header       VSS   2.16        0.18          2.70           0.23          1529, 1289      yes
===========  ====  ==========  ============  =============  ============  ==============  ===========

==============  ================================================================================================================
Item            Value
==============  ================================================================================================================
Database        ``build/route/6_final.odb``
Commit          ``87da3c1-dirty``
Activity        ``flow/power/activity.sh build/route/6_final.odb``, 259 s to build, 20 s for the workload, 27 s for both windows
Power and drop  ``flow/power/ir.sh build/route/6_final.odb``, 70 s and 66 s for the two windows
Map scale       0 to 4 mV in every map
==============  ================================================================================================================

* Netlist for VSS on default

* Resistive network
R0 Node_Metal1_337925_457380 Node_Metal1_340385_457380 R=7.547727e-01
R1 Node_Metal1_337925_457380 Node_Metal2_337925_457380 R=3.333333e+00
R2 Node_Metal1_337925_464940 Node_Metal1_340385_464940 R=7.547727e-01

* Sinks
* Sink for hold18171/VSS
I0 ITermNode_Metal1_886758_1032147 0 DC 5.172e-07
* Sink for wire18170/VSS
I1 ITermNode_Metal1_832765_941432 0 DC 2.456e-07

* Sources
V0 Node_TopMetal1_342025_356000 0 DC 0.000000
V1 Node_TopMetal1_342025_366000 0 DC 0.000000
V2 Node_TopMetal1_2000375_356000 0 DC 0.000000
V3 Node_TopMetal1_2000375_366000 0 DC 0.000000
V4 Node_TopMetal2_923000_1996655 0 DC 0.000000
V5 Node_TopMetal2_933000_1996655 0 DC 0.000000
V6 Node_TopMetal2_1085000_343165 0 DC 0.000000
V7 Node_TopMetal2_1095000_343165 0 DC 0.000000
V8 Node_TopMetal2_1652000_343165 0 DC 0.000000
V9 Node_TopMetal2_1662000_343165 0 DC 0.000000

* Footer
.OPTION NUMDGT=6
.OP
.END

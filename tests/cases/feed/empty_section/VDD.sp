* Netlist for VDD on default

* Resistive network
R0 Node_Metal1_324175_461160 Node_Metal1_326635_461160 R=7.547727e-01
R1 Node_Metal1_324175_461160 Node_Metal2_324175_461160 R=3.333333e+00
R2 Node_Metal1_324175_468720 Node_Metal1_326635_468720 R=7.547727e-01

* Sinks
* Sink for hold18171/VDD
I0 ITermNode_Metal1_886756_1035404 0 DC 5.172e-07
* Sink for wire18170/VDD
I1 ITermNode_Metal1_832770_944832 0 DC 2.456e-07

* Sources

* Footer
.OPTION NUMDGT=6
.OP
.END

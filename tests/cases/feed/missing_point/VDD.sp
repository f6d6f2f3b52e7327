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
V0 Node_TopMetal1_328275_1976000 0 DC 1.200000
V1 Node_TopMetal1_328275_1986000 0 DC 1.200000
V2 Node_TopMetal1_2014125_1976000 0 DC 1.200000
V3 Node_TopMetal1_2014125_1986000 0 DC 1.200000
V4 Node_TopMetal2_842000_2010405 0 DC 1.200000
V5 Node_TopMetal2_852000_2010405 0 DC 1.200000
V8 Node_TopMetal2_1571000_329415 0 DC 1.200000
V9 Node_TopMetal2_1581000_329415 0 DC 1.200000

* Footer
.OPTION NUMDGT=6
.OP
.END

* Netlist for VDD on default

* Resistive network
R0 Node_TopMetal2_500000_800000 Node_TopMetal1_500000_800000 R=1.000000e-01
R1 Node_TopMetal1_500000_800000 Node_Metal1_500000_790000 R=2.000000e+00
R2 Node_Metal1_500000_790000 ITermNode_Metal1_501000_790000 R=1.000000e+00

* Sinks
* Sink for u_cell/VDD
I0 ITermNode_Metal1_501000_790000 0 DC 1.000e-03

* Sources
V0 Node_TopMetal2_500000_800000 0 DC 1.200000

* Footer
.OPTION NUMDGT=6
.OP
.END

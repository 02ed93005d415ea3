* Netlist for VSS on default

* Resistive network
R0 Node_TopMetal2_520000_800000 Node_TopMetal1_520000_800000 R=1.000000e-01
R1 Node_TopMetal1_520000_800000 Node_Metal1_520000_790000 R=2.000000e+00
R2 Node_Metal1_520000_790000 ITermNode_Metal1_501000_790000 R=1.000000e+00

* Sinks
* Sink for u_cell/VSS
I0 0 ITermNode_Metal1_501000_790000 DC 1.000e-03

* Sources
V0 Node_TopMetal2_520000_800000 0 DC 0.000000

* Footer
.OPTION NUMDGT=6
.OP
.END

* Netlist for VDD on default

* Resistive network
R0 Node_TopMetal1_100000_50000 Node_TopMetal1_100000_80000 R=1.050000e-01
R1 Node_TopMetal1_100000_80000 Node_TopMetal1_100000_150000 R=2.450000e-01
R2 Node_TopMetal1_100000_80000 Node_Metal5_100000_80000 R=2.000000e-01
R3 Node_Metal5_100000_80000 ITermNode_Metal1_90000_80000 R=1.000000e-01

* Sinks
* Sink for u_lane.acc_reg/VDD
I0 ITermNode_Metal1_90000_80000 0 DC 9.900000e-03

* Sources
V0 Node_TopMetal1_100000_50000 0 DC 1.200000
V1 Node_TopMetal1_100000_150000 0 DC 1.200000

* Footer
.OPTION NUMDGT=6
.OP
.END

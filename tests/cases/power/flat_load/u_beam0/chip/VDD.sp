* Netlist for VDD on default

* Resistive network
R0 Node_TopMetal2_100000_500000 Node_TopMetal2_500000_500000 R=1.000000e-01
R1 Node_TopMetal2_500000_500000 Node_TopMetal1_500000_500000 R=5.000000e-02
R2 Node_TopMetal1_500000_450000 Node_TopMetal1_500000_500000 R=1.750000e-01
R3 Node_TopMetal1_500000_500000 Node_TopMetal1_500000_550000 R=1.750000e-01
R4 Node_TopMetal2_100000_500000 Node_Metal1_120000_500000 R=1.000000e+00
R5 Node_Metal1_120000_500000 ITermNode_Metal1_121000_500000 R=5.000000e-01

* Sinks
* Sink for u_cell/VDD
I0 ITermNode_Metal1_121000_500000 0 DC 1.000000e-03
* Sink for u_beam0/VDD
I1 Node_TopMetal1_500000_450000 0 DC 5.000000e-03
* Sink for u_beam0/VDD
I2 Node_TopMetal1_500000_550000 0 DC 5.000000e-03

* Sources
V0 Node_TopMetal2_100000_500000 0 DC 1.200000

* Footer
.OPTION NUMDGT=6
.OP
.END

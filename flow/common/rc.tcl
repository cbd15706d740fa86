source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# clock nets are routed on M5 and above, not at the platform's 51 ohm/um estimate
set_wire_rc -clock -layer M5

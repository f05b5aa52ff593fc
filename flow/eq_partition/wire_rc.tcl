source $::env(PLATFORM_DIR)/setRC.tcl

# M2 to M6 and the signal average take the values fitted to the sign-off's extraction of eq_top 19
# (runs/layer_rc.txt). The platform's, fitted to other designs, read M2 46% and the signal average
# 36% more resistive and M4 22% more capacitive than this layout extracts.
set_layer_rc -layer M2 -resistance 3.159e-02 -capacitance 1.829e-01
set_layer_rc -layer M3 -resistance 3.198e-02 -capacitance 1.961e-01
set_layer_rc -layer M4 -resistance 1.850e-02 -capacitance 1.551e-01
set_layer_rc -layer M5 -resistance 1.919e-02 -capacitance 1.783e-01
set_layer_rc -layer M6 -resistance 1.202e-02 -capacitance 1.626e-01
set_wire_rc -signal -resistance 2.375e-02 -capacitance 1.773e-01

# clock nets run on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5

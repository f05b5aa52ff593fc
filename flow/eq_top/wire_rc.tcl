source $::env(PLATFORM_DIR)/setRC.tcl

# M2 to M7 and the signal average take the values fitted to the sign-off's extraction of eq_top 19
# (runs/layer_rc.txt). The platform's, fitted to other designs, read M2 54% and the signal average
# 61% more resistive and M7 23% more capacitive than this layout extracts.
set_layer_rc -layer M2 -resistance 3.011e-02 -capacitance 1.669e-01
set_layer_rc -layer M3 -resistance 3.180e-02 -capacitance 1.805e-01
set_layer_rc -layer M4 -resistance 1.827e-02 -capacitance 1.825e-01
set_layer_rc -layer M5 -resistance 1.909e-02 -capacitance 1.875e-01
set_layer_rc -layer M6 -resistance 1.200e-02 -capacitance 1.649e-01
set_layer_rc -layer M7 -resistance 1.254e-02 -capacitance 1.197e-01
set_wire_rc -signal -resistance 2.012e-02 -capacitance 1.663e-01

# clock nets run on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5

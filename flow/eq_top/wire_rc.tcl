source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets run on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5

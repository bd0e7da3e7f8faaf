# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires at M5's resistance, where the tree's trunks run
set_wire_rc -clock -layer M5

# Give the power mesh layers the extraction rules' resistance; the platform leaves them at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

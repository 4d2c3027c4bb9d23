# Wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock figure (51 ohm/um) is an average over thin layers,
# and the tree is routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5

# M8 and M9 carry only the power mesh. The platform gives them no
# resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

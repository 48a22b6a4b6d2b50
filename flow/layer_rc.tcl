source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# Clock wires are estimated on M5, where the tree's trunk and branches are routed.
# The platform's clock estimate (about 51 ohm/um) is nearer M2.
set_wire_rc -clock -layer M5

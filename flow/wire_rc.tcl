# Vanth-STB wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the trunks run. The platform's clock figure is near M2's
# resistance and would build the tree for far slower wires than it gets.
set_wire_rc -clock -layer M5

source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires as M5, where the trees are routed, and not by the platform's average
set_wire_rc -clock -layer M5

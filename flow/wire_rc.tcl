source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5, where the global router takes the trunks; the platform's
# figure (51 ohm/um) is that of M2 and M3 and would make the tree look slow.
set_wire_rc -clock -layer M5

# Wire parasitics for estimates before extraction

# The platform's values first
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 to M7 and the tree's trunks mostly on M5, so
# estimate clock wires with M5's resistance (19 mOhm/um) rather than the
# platform's blended 51 mOhm/um, which overstates insertion delay
set_wire_rc -clock -layer M5

# Parasitic estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5 (19 ohm/um), where the trees are routed. The
# platform's clock default of 51 ohm/um overstates insertion delay.
set_wire_rc -clock -layer M5

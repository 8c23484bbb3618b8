source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is a mix at 51 ohm/um. Our trees run on M5 (19 ohm/um), so we estimate them there.
set_wire_rc -clock -layer M5

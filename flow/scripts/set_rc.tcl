# Parasitics for estimation: the platform's, plus the two changes below
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock tree runs on M5 (19 ohm/um), not the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

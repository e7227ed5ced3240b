# ============================================================================
# set_rc.tcl : wire parasitics for estimates before extraction
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, with 19 ohm/um, so its estimate follows that layer.
set_wire_rc -clock -layer M5

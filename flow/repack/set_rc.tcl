# ============================================================================
# set_rc.tcl : top level wire parasitics for estimates
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires at 26 ohm/um and 0.172 fF/um. On run 12's routed top this
# estimate gave every clock pin within 12 ps of the extracted arrival at SS
# on average (mean 557.2 against 555.6 ps, latest 711.6 against 699.4 ps).
# The platform's 51 ohm/um gave 69 ps too much on average, M5's 19 ohm/um
# 26 ps too little.
set_wire_rc -clock -resistance 0.026 -capacitance 0.172

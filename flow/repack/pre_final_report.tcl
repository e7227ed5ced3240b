# ============================================================================
# pre_final_report.tcl : supply strap resistance for the drop analysis
# ============================================================================
# The platform gives M8 and M9 no resistance, and the top's grid ends there,
# so the final report's drop analysis stops (PSM-0021). They take the values
# of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

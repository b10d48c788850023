# ============================================================================
# supply_rc.tcl: M8 and M9 resistance for the flow's drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

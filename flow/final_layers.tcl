# ------------------------------------------------------------------
# final_layers.tcl : M8 and M9 resistance for the final report
# ------------------------------------------------------------------

# The platform gives the mesh layers no resistance, and the drop analysis
# of the final report stops on them (PSM-0021). The values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

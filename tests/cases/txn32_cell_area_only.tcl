# ==============================================================================
# txn32_cell_area_only.tcl : derivative settings that keep the block's outline
# ==============================================================================

# The derivative's cell area set after the block's outline is derived, so
# that the rows, sites and pin stretch stay those of the 16-entry block
set cell_area_um2    7671.3

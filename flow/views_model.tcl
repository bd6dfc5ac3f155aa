# ============================================================================
# views_model.tcl : Liberty timing model of one corner
# ============================================================================

source scripts/kit_libraries.tcl

set corner $::env(VIEW_CORNER)

read_kit_corner "" $::env(VIEW_CONDITION)
read_register_files ""
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_MODEL_SDC)
set parasitics [load_parasitics $::env(VIEW_BASE)_$corner.spef]

# Source latency belongs to the top and stays out of the model.
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves the derates out, so the model is nominal and the
# top applies its own.
write_timing_model -library_name gather_engine_$corner -cell_name gather_engine $::env(VIEW_BASE)_$corner.lib
puts "views_model: $corner corner, $::env(VIEW_CONDITION) libraries, parasitics $parasitics"

# ============================================================================
# views_extract.tcl : parasitics of one corner from the routed database
# ============================================================================

read_db $::env(VIEW_DB)

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)

# write_spef only warns when nothing was extracted, which leaves no file.
set spef $::env(VIEW_BASE)_$::env(VIEW_CORNER).spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  puts "views_extract: no parasitics extracted from $::env(VIEW_DB), which must be routed"
  exit 1
}

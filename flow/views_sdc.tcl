# ============================================================================
# views_sdc.tcl : one mode's constraints written out flat
# ============================================================================

source scripts/kit_libraries.tcl

define_corners slow fast
foreach corner {slow fast} condition {SS FF} {
  read_kit_corner $corner $condition
  read_register_files $corner
}
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which needs the
# parasitics before the constraints are read.
if {[file exists $::env(VIEW_BASE)_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEW_BASE)_$corner.spef
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# With both corners loaded, at_mean_arrival picks the register that is nearest
# the mean at each of them.
scan $::env(VIEW_STAGE) %d stage
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc constraints/$::env(VIEW_MODE).sdc

write_sdc -no_timestamp -digits 3 $::env(VIEW_BASE)_$::env(VIEW_MODE).sdc

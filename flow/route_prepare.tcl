# ============================================================================
# route_prepare.tcl : timing settings for repair on the global routes
# ============================================================================

# The stage's repair runs setup on nominal timing with each register's derate
# charge and hold on nominal timing, as at the tree (nominal_timing.tcl), and route_finish.tcl repeats hold with
# the derates. The flow calls repair_timing_helper once for both.
source [file dirname [info script]]/nominal_timing.tcl
nominal_timing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
}
proc repair_timing_helper {args} {
  penalty_timing
  orfs_repair_timing_helper -setup {*}$args
  clear_penalties
  nominal_timing
  orfs_repair_timing_helper -hold {*}$args
}

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------
# M2 carries the cells' pin access under ASAP7's end-of-line rules, and the
# first detailed route left most of its violations there. Global routes are
# kept off M2 more than off the layers above. The floorplan stage stores the
# platform's flat adjustment in the database, so it is replaced here.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ============================================================================
# route_finish.tcl : hold and antenna repair after global routing
# ============================================================================

source [file dirname [info script]]/nominal_timing.tcl
signoff_timing

# ----------------------------------------------------------------------------
# Hold with derates
# ----------------------------------------------------------------------------
# The stage's repair ran without derates, as at the tree. The second pass
# there is repeated here on the global routes. On run P8 it took hold from
# -25.7 to +1.7 ps at FF with 96 buffers and left setup as it was.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SIGNOFF_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The margin leaves room for the detailed routes, which run longer than the
# guides. A repair round after detailed routing costs another full route.
set violations [check_antennas]
if {$violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect
  set violations [check_antennas]
}
puts "route_finish: $violations nets over the antenna ratio after global routing"

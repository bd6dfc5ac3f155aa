# ============================================================================
# route_hold.tcl : hold buffers chosen on the routed base
# ============================================================================

# The detailed route can take a hold path below the margin that global
# routing left: in run R6 the scan input of chain 0 reached its first flop's
# SI pin with no cell between, -14.1 ps at FF and -33.6 ps at SS. Each
# endpoint short of ECO_HOLD_MARGIN ps at either corner gets a hold buffer
# ahead of its pin, grown through the kit's hold buffers until the endpoint
# holds that margin plus ROUTE_HOLD_EXTRA ps at both corners. The session only
# chooses: route_hold.py puts the list into a fresh copy of the database,
# since a database written after extraction lost M2 shapes in its GDS
# (route_eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc
source [file dirname [info script]]/nominal_timing.tcl
set_propagated_clock [all_clocks]
signoff_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_route_hold.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_5_route_hold.spef
}

proc slack_line {label} {
  set line $label
  foreach {scene side} {slow max fast min slow min} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
    append line [format "  %s %s %.1f (%.0f)" $scene $side $worst $total]
  }
  puts "route_hold: $line"
}

# Worst hold slack of a pin over both corners, in the user's unit (ps). A
# path object from find_timing_paths is not valid after a later query.
proc pin_hold {pin} {
  return [get_property $pin slack_min]
}

slack_line "routed"

# ----------------------------------------------------------------------------
# Endpoints short of the margin
# ----------------------------------------------------------------------------
set target [expr {$::env(ECO_HOLD_MARGIN) + $::env(ROUTE_HOLD_EXTRA)}]
set endpoints {}
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
set endpoints [lsort -unique $endpoints]
puts "route_hold: [llength $endpoints] endpoints short of $::env(ECO_HOLD_MARGIN) ps"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Each buffer stands at its endpoint's cell, so its output net is short and
# its input net keeps about the length it had. A pin that the largest hold
# buffer leaves short gets another buffer ahead of it, up to three. The
# buffers are made in the database, since insert_buffer stopped OpenROAD
# with a segmentation fault on the routed database.
set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set chosen {}
set index 0
foreach name $endpoints {
  set pin    [get_pins $name]
  set iterm  [sta::sta_to_db_pin $pin]
  set inst   [$iterm getInst]
  set before [pin_hold $pin]
  set after  $before
  for {set stage 1} {$stage <= 3 && $after < $target} {incr stage} {
    incr index
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] route_hold_$index]
    set output [odb::dbNet_create $block route_hold_${index}_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    foreach size $sizes {
      replace_cell [get_cells route_hold_$index] [lindex [get_lib_cells $size] 0]
      set after [pin_hold $pin]
      if {$after >= $target} break
    }
    lappend chosen [list $name $size]
    puts [format "route_hold: %s %.1f ps, %.1f ps with %s" $name $before $after $size]
  }
  if {$after < $target} {
    error "route_hold: $name reaches [format %.1f $after] ps with three buffers, short of $target ps"
  }
}
slack_line "buffered"

set out [open $::env(RESULTS_DIR)/5_5_route_hold.txt w]
foreach entry $chosen {
  puts $out [join $entry " "]
}
close $out

# ============================================================================
# eco_hold.tcl : hold buffers chosen on a routed revision
# ============================================================================
# A revision's new registers can start hold paths that the base never had:
# ECO 1's last_read_bank, behind the command register's clock gate, takes
# last_bank from the free branch through two gates, and on run R6-E2 it held
# by -7.5 ps at FF after its route. Each endpoint short of ECO_HOLD_MARGIN ps
# at either corner gets a hold buffer. The buffer goes ahead of the input pin
# on the endpoint's worst hold path that lies nearest the endpoint and has at
# least ECO_HOLD_SETUP_ROOM ps of setup slack, so that it delays the short
# path and not the long one that shares the endpoint (ECO 1's register takes
# its new bank through the same last gate). It is grown through the kit's
# hold buffers until the endpoint holds the margin plus ROUTE_HOLD_EXTRA ps at
# both corners, as long as the pin keeps ECO_HOLD_MARGIN ps of setup slack.
# The session only chooses: eco_hold_place.py puts the list into a fresh copy
# of the routed database, since a database written after extraction lost M2
# shapes in its GDS (flow/route_eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
source [file dirname [info script]]/../flow/nominal_timing.tcl
set_propagated_clock [all_clocks]
signoff_timing

set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_hold.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_5_eco_hold.spef
}

proc slack_line {label} {
  set line $label
  foreach {scene side} {slow max fast min slow min} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    append line [format "  %s %s %.1f" $scene $side $worst]
  }
  puts "eco_hold: $line"
}

slack_line "routed"

set margin $::env(ECO_HOLD_MARGIN)
set target [expr {$margin + $::env(ROUTE_HOLD_EXTRA)}]
set room   $::env(ECO_HOLD_SETUP_ROOM)

set endpoints {}
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
set endpoints [lsort -unique $endpoints]
puts "eco_hold: [llength $endpoints] endpoints short of $margin ps"

# The input pin of the worst hold path into endpoint, nearest the endpoint,
# with room ps of setup slack. A path object is not valid after a later
# query, so the pins are read out first.
proc hold_pin {endpoint room} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set start [file dirname [get_full_name [get_property $path startpoint]]]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  # Backwards from the endpoint, no further than the startpoint's cell, so
  # that no clock pin is taken.
  foreach name [lreverse $pins] {
    if {[file dirname $name] eq $start} break
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slack_max] >= $room} {
      return $name
    }
  }
  error "eco_hold: no pin with $room ps of setup slack on the worst hold path into $endpoint"
}

set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set chosen {}
set index 0
foreach name $endpoints {
  set endpoint [get_pins $name]
  set before [get_property $endpoint slack_min]
  set after  $before
  for {set stage 1} {$stage <= 3 && $after < $target} {incr stage} {
    set pin_name [hold_pin $name $room]
    set pin      [get_pins $pin_name]
    set iterm    [sta::sta_to_db_pin $pin]
    set inst     [$iterm getInst]
    incr index
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] eco_hold_choice_$index]
    set output [odb::dbNet_create $block eco_hold_choice_${index}_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set kept {}
    foreach size $sizes {
      replace_cell [get_cells eco_hold_choice_$index] [lindex [get_lib_cells $size] 0]
      if {[get_property $pin slack_max] < $margin} break
      set kept $size
      set after [get_property $endpoint slack_min]
      if {$after >= $target} break
    }
    if {$kept eq ""} {
      error "eco_hold: the smallest hold buffer ahead of $pin_name leaves it short of $margin ps of setup slack"
    }
    replace_cell [get_cells eco_hold_choice_$index] [lindex [get_lib_cells $kept] 0]
    set after [get_property $endpoint slack_min]
    lappend chosen [list $pin_name $kept]
    puts [format "eco_hold: %s %.1f ps, %.1f ps with %s ahead of %s (setup there %.1f ps)" $name $before $after \
            $kept $pin_name [get_property $pin slack_max]]
  }
  if {$after < $target} {
    error "eco_hold: $name reaches [format %.1f $after] ps with three buffers, short of $target ps"
  }
}
slack_line "buffered"

set out [open $::env(RESULTS_DIR)/5_5_eco_hold.txt w]
foreach entry $chosen {
  puts $out [join $entry " "]
}
close $out

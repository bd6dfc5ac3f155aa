# ============================================================================
# route_eco.tcl : timing repair on the routed database
# ============================================================================

# ECO_INPUT names the routed database (the detailed route's copy unless set),
# and ECO_GRID = 1 builds the power grid again from pdn.tcl first.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_drt.odb"}]
set eco_grid  [expr {[info exists ::env(ECO_GRID)] ? $::env(ECO_GRID) : 0}]
load_design $eco_input 5_route.sdc
source [file dirname [info script]]/nominal_timing.tcl
set_propagated_clock [all_clocks]
signoff_timing

set block [ord::get_db_block]
set threads $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/$name.spef
  }
}

proc slack_line {label} {
  set line $label
  foreach {scene side} {slow max fast min slow min} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
    append line [format "  %s %s %.1f (%.0f)" $scene $side $worst $total]
  }
  puts "route_eco: $line"
}

# Pins, places and footprints of every signal net, to find the nets that
# repair touched. A cell sized up has its pins elsewhere, so its nets count as
# touched too; repair E5 left the footprint out and kept the old wires of
# 1,167 cells that were sized up. The kit's threshold flavours of a cell share
# one layout, so a change of flavour alone touches nothing.
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/$footprint"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
remove_fillers

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# For a database routed on an older grid. The signal wires stay; the detailed
# route below finds where they short to or crowd the new straps and vias, and
# routes those nets again.
if {$eco_grid} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(PDN_TCL)
  pdngen
  puts "route_eco: power grid built again from [file tail $::env(PDN_TCL)]"
}

# ----------------------------------------------------------------------------
# Routed timing before repair
# ----------------------------------------------------------------------------
# Extracted after the grid, since the grid's global_connect drops parasitics
# that were read before it (repair E3 balanced on none).
extract_routed [file rootname $eco_input]
slack_line "routed"
set before [net_shapes $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells that repair left as they were are locked while the new and resized
# ones are legalized, so that only the nets of those move. The tree's cells
# count too, whatever their status: left free, detailed placement moved 1,451
# cells in repair E4, and their nets lost the extracted parasitics.
proc legalize_new {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && $status ni {LOCKED FIXED COVER}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIXED COVER}} { incr free }
  }
  puts "route_eco: [llength $locked] cells locked, [expr {$free - [llength $locked]}] new or resized cells legalized"
}

# Clock gate branches that arrive early are delayed towards the flops' mean,
# as at the tree stage (clock_gates.tcl), on the extracted parasitics. Routed
# run P9 was built before the tree stage did this: its worst path went from a
# flop at 559 ps to one at 441 ps. The nets of the new buffers have no
# extracted parasitics until the route, so each gate's count is judged on the
# extracted tree above it. On the global routes' parasitics the flops' mean
# read 521 ps against 470 extracted, and 86 branches were delayed for it
# (repair E2, stopped).
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_gates.tcl
nominal_timing
balance_gates $block 10.0 [mean_clock_arrival clk slow] eco_gate_clock
signoff_timing
slack_line "balanced"
legalize_new $block $masters
slack_line "legalized"

# Global routes are built again with the stage's layers and adjustments, for
# the nets that repair changes. Repair runs on the extracted parasitics, where
# it estimates no net that it changes (EST-0027) and inserts no buffer on a
# setup path (RSZ-0075), so setup is repaired by sizing. Estimating every net
# on the global routes instead stopped repair E3 on RSZ-0074: global routing
# of a routed database leaves some nets' routes short of their pins.
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/route_prepare.tcl
global_route -congestion_iterations 30
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Legalization and global routing left repair E4 with timing that had lost the
# extracted parasitics (no setup miss at all, and hold misses of 121 ps), so
# they are read again; the balancing buffers' nets stay unextracted.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/[file rootname $eco_input].spef
}
signoff_timing
slack_line "global routes"

# Slew and capacitance first, since sign-off of run P9 found pins over the
# limit, then setup and hold. Setup is repaired on nominal timing with each
# register's derate charge, as at the tree (nominal_timing.tcl), because every
# change under reconvergence removal retimes the whole tree. Hold is repaired
# afterwards under sign-off's timing.
repair_design -verbose
penalty_timing
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer" \
  -skip_pin_swap -verbose
clear_penalties
signoff_timing
repair_timing -hold -hold_margin $::env(SIGNOFF_HOLD_MARGIN) -verbose
legalize_new $block $masters

# ----------------------------------------------------------------------------
# New wires for the touched nets
# ----------------------------------------------------------------------------
set after [net_shapes $block]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "route_eco: $touched nets touched by repair"

global_route -end_incremental
set_thread_count $threads
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Routed timing after repair
# ----------------------------------------------------------------------------
extract_routed 5_route_eco
slack_line "repaired"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

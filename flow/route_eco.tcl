# ============================================================================
# route_eco.tcl : the routed repair of the base database
# ============================================================================

# Reads the detailed route's copy (5_route_drt.odb), repairs what sign-off of
# run P12 left open, and writes the list of its changes for route_swap.py. Every change
# is a change of threshold flavour, which keeps each cell's layout and pins,
# so no wire changes and nothing is routed again; the script fails if a net's
# pins moved. Hold buffers, which need wires, are the next stage's
# (route_hold.tcl). The repair, in order:
#
# * setup: the script's own SLVT swaps on the worst paths (below);
# * slew: the driver of every pin over the slew limit less ECO_SLEW_MARGIN
#   percent at SS takes its SLVT flavour (sign-off of P12: 13 pins at
#   326.7 ps against 320 ps, behind u_return_path.data3[352]'s output);
# * clock slew: the buffer of every clock leaf whose register sinks read more
#   than ECO_CLOCK_SLEW ps at SS takes its SLVT flavour (sign-off of P12:
#   7 register clock pins at up to 60.955 ps at TT against 60 ps, 63.4 ps at
#   SS, all on one leaf whose BUFx16f stands at a corner of its sinks);
# * hold: a swap that leaves an endpoint short of ECO_HOLD_MARGIN ps at FF or
#   SS is undone, path by path, from the endpoint's worst hold path.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
source [file dirname [info script]]/nominal_timing.tcl
set_propagated_clock [all_clocks]
signoff_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc footprint {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}

# Pins, places and footprints of every signal net, to find the nets that
# repair touched. A cell sized up has its pins elsewhere, so its nets count as
# touched too. The kit's threshold flavours of a cell share one layout, so a
# change of flavour alone touches nothing.
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[footprint [[$inst getMaster] getName]]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Slew at a pin in ps, the worse edge, at the slow corner (the property is in
# the user's time unit)
proc pin_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property -object_type pin $pin slew_max_$edge]
    if {[string is double -strict $value]} {
      set worst [expr {max($worst, [sta::time_ui_sta $value] * 1e12)}]
    }
  }
  return $worst
}

# Every pin over a slew limit, from the checker's own report
proc slew_violators {} {
  set file [file join $::env(RESULTS_DIR) 5_4_route_eco_slew.rpt]
  report_check_types -max_slew -violators -digits 4 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# A change of flavour, recorded so that it can be undone
proc swap_flavour {inst flavour} {
  set master [$inst getMaster]
  set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$flavour"]
  if {$name eq [$master getName]} { return 0 }
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL"} { return 0 }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $name] 0]
  return 1
}

# ----------------------------------------------------------------------------
# Routed timing before repair
# ----------------------------------------------------------------------------
extract_routed 5_route_drt
slack_line "routed"
set before [net_shapes $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# The specification bounds the spread of the clk registers' mean arrivals
# between the root clock gates' branches (and the free clock) at SS. The
# tree stage balances them on placement estimates, and in run R6 the routed,
# extracted branches spread 38.2 ps: u_cg_table's registers at 391.2 ps,
# u_cg_idx_in's at 429.4 ps, whose root gate sits behind a balancing buffer
# and a long wire. Here the branches are measured on the extracted database,
# as the project's clock skew check measures them, and moved whole by a
# change of flavour of a cell that only one branch's registers lie behind:
# its root gate, or a buffer of the single chain above it up to the first
# net shared with another branch (one step slower, SLVT to LVT to RVT, or one
# step faster). No cell below a root gate is changed, so the registers inside
# a branch keep their skew. Each round tries the next step of the latest
# branch and of the earliest, takes the one that leaves the narrower spread,
# and stops at ECO_CLOCK_SPREAD ps, when neither step narrows the spread, or
# when a step would take setup at SS below ECO_CLOCK_SETUP_FLOOR ps; the
# setup swaps follow, and the branches are taken up once more after them.
# Hold misses that a step makes are the hold stage's (route_hold.tcl), and
# the hold section below undoes no step of a clock cell.
proc branch_of_register {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 100 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match u_cg_* [$driver getName]]} {
      return [lindex [split [$driver getName] .] 0]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return free
}

# The root gate of a branch and the chain of buffers above it that drive
# nothing else (the tree's dummy loads aside), nearest the gate first
proc branch_cells {block branch} {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match ${branch}.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    return {}
  }
  set cells [list $gate]
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc branch_means {sinks} {
  set sums [dict create]
  foreach sink $sinks {
    lassign $sink pin branch
    dict incr counts $branch
    set arrival [get_property $pin arrival_max_rise]
    dict set sums $branch [expr {[dict exists $sums $branch] ? [dict get $sums $branch] + $arrival : $arrival}]
  }
  set means [dict create]
  dict for {branch sum} $sums {
    dict set means $branch [expr {$sum / [dict get $counts $branch]}]
  }
  return $means
}

proc spread_of {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc means_line {means} {
  set line ""
  foreach branch [lsort [dict keys $means]] {
    append line [format " %s %.1f" $branch [dict get $means $branch]]
  }
  return $line
}

# The next flavour of a cell one step slower (+1) or faster (-1), or ""
proc flavour_step {inst direction} {
  set ladder {SL L R}
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $ladder $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return ""
  }
  set name $stem[lindex $ladder $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc setup_worst {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

proc balance_branches {block goal floor} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match {*DF[FHL]*} [get_property $cell ref_name]]} continue
    lappend sinks [list $pin [branch_of_register [sta::sta_to_db_inst $cell]]]
  }
  set means [branch_means $sinks]
  set spread [spread_of $means]
  puts [format "route_eco: clock branches before:%s, spread %.1f ps, setup %.1f ps" \
          [means_line $means] $spread [setup_worst]]
  set changed {}
  for {set round 1} {$round <= 20 && $spread > $goal} {incr round} {
    set order [lsort -real -stride 2 -index 1 $means]
    set best ""
    foreach {branch direction} [list [lindex $order end-1] -1 [lindex $order 0] 1] {
      foreach inst [branch_cells $block $branch] {
        set name [flavour_step $inst $direction]
        if {$name eq ""} continue
        set original [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $name] 0]
        set trial [branch_means $sinks]
        set worst [setup_worst]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $original] 0]
        if {$worst >= $floor && [spread_of $trial] < $spread - 0.1 &&
            ($best eq "" || [spread_of $trial] < [lindex $best 2])} {
          set best [list $inst $name [spread_of $trial] $worst]
        }
        break
      }
    }
    if {$best eq ""} break
    lassign $best inst name spread worst
    puts [format "route_eco: clock branch round %d: %s from %s to %s, spread %.1f ps, setup %.1f ps" \
            $round [$inst getName] [[$inst getMaster] getName] $name $spread $worst]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $name] 0]
    lappend changed [$inst getName]
    set means [branch_means $sinks]
  }
  puts [format "route_eco: clock branches after:%s, spread %.1f ps against a goal of %.1f ps" \
          [means_line $means] [spread_of $means] $goal]
  return $changed
}

set clock_cells [balance_branches $block $::env(ECO_CLOCK_SPREAD) $::env(ECO_CLOCK_SETUP_FLOOR)]
slack_line "clock branches"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# On nominal timing with each register's derate charge, as at the tree
# (nominal_timing.tcl).
# repair_timing's flavour swaps (-sequence vt_swap) stopped OpenROAD with a
# segmentation fault in the global router's callback
# (grt::GlobalRouter::addDirtyNet) on this database, with or without the fill
# cells and whatever came before, so the swaps are the script's own: on each
# of the worst paths short of the margin, the cell with the longest delay
# that is not yet SLVT (the launching register among them, but no clock gate
# or hold buffer) takes its SLVT flavour, round after round, until no path
# has such a cell. The script's replace_cell calls did not stop OpenROAD.
# Taking combinational cells alone, 252 swaps took P12 from -63.0 to
# -59.1 ps, since most cells on its worst paths are SLVT already.
proc setup_swaps {margin rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} break
    set chosen [dict create]
    foreach path $paths {
      set best ""
      set longest 0.0
      set previous ""
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set delay [expr {$arrival - $previous}]
          if {![string match *_SL $master] && ![string match ICG* $master]
              && ![string match HB* $master] && $delay > $longest
              && [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]] ne "NULL"} {
            set best $cell
            set longest $delay
          }
        }
        set previous $arrival
      }
      if {$best ne ""} {
        dict set chosen [get_full_name $best] $best
      }
    }
    if {[dict size $chosen] == 0} break
    dict for {name cell} $chosen {
      set master [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]] 0]
    }
    incr total [dict size $chosen]
    puts "route_eco: setup round $round: [llength $paths] paths short of $margin ps, [dict size $chosen] cells to SLVT"
  }
  return $total
}

penalty_timing
set swaps [setup_swaps $::env(ECO_SETUP_MARGIN) 60]
clear_penalties
signoff_timing
puts "route_eco: $swaps cells swapped to SLVT for setup"
slack_line "setup"

# The setup swaps can lift the worst path above the floor that stopped the
# branch steps, so the branches are taken up again from where they stood.
lappend clock_cells {*}[balance_branches $block $::env(ECO_CLOCK_SPREAD) $::env(ECO_CLOCK_SETUP_FLOOR)]
slack_line "clock branches again"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The limit is the cells' own (320 ps); a margin is applied for the search.
set_max_transition [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set drivers {}
foreach pin [slew_violators] {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} continue
  set net [get_nets -quiet -of_objects $sta_pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
}
set swapped 0
foreach inst [lsort -unique $drivers] {
  incr swapped [swap_flavour $inst SL]
}
puts "route_eco: [llength [lsort -unique $drivers]] drivers of pins within $::env(ECO_SLEW_MARGIN)% of the slew limit, $swapped swapped to SLVT"
signoff_timing
slack_line "slew"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match {*DF[FH]*} [[$inst getMaster] getName]]} {
      set worst [expr {max($worst, [pin_slew [get_pins "[$inst getName]/CLK"]])}]
    }
  }
  if {$driver eq "" || $worst <= $::env(ECO_CLOCK_SLEW) || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[swap_flavour $driver SL]} {
    incr leaves
    puts [format "route_eco: clock leaf %s (%.1f ps at SS): %s swapped to SLVT" [$net getName] $worst [$driver getName]]
  }
}
puts "route_eco: $leaves clock leaf buffers swapped"
signoff_timing
slack_line "clock slew"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Swaps on an endpoint's worst hold path are undone, latest cells first,
# until the endpoint holds the margin or its path has no swapped cell left.
set margin $::env(ECO_HOLD_MARGIN)
set undone 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} break
  set changed 0
  foreach path $paths {
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set inst_name [$inst getName]
      if {![dict exists $masters $inst_name] || $inst_name in $clock_cells} continue
      set original [dict get $masters $inst_name]
      if {[[$inst getMaster] getName] eq $original} continue
      replace_cell $cell [lindex [get_lib_cells $original] 0]
      incr undone
      incr changed
      break
    }
  }
  signoff_timing
  slack_line "hold round $round"
  if {$changed == 0} break
}
puts "route_eco: $undone swaps undone for hold"

set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr flavours
  }
}
puts "route_eco: $flavours cells changed flavour"

# ----------------------------------------------------------------------------
# No wire changes
# ----------------------------------------------------------------------------
set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr touched
  }
}
if {$touched} {
  error "route_eco: $touched nets changed their pins"
}
slack_line "repaired"

# The new flavours are written as a list, which route_swap.py applies to a
# fresh copy of the detailed route's database. A database written from this
# session, after extraction, lost 9 M2 shapes in its GDS (sign-off's LVS item
# of R1's first final stage), though its wires matched P12's.
set out [open $::env(RESULTS_DIR)/5_4_route_eco_swaps.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $out "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
close $out

# ============================================================================
# tree_repair.tcl : register file clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
source [file dirname [info script]]/clock_gates.tcl

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

# Chain of count buffers from a net, placed at x y
proc delay_chain {net prefix first count x y} {
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [clock_buffer ${prefix}_$index BUFx2_ASAP7_75t_L $net $x $y]
  }
  return $net
}


proc slow_register_mean {clock} {
  estimate_parasitics -placement
  return [mean_clock_arrival $clock slow]
}

# Lengthens the chain ending at tail until the measure reaches the target.
# The chain starts with two buffers, so that a short one stays within reach,
# and grows in up to three rounds, each sized by the mean delay of a buffer
# so far. A buffer's delay depends on what it drives, so one round from the
# first two buffers fell 68 ps short on ctl_clk.
proc tune_chain {tail prefix x y target measure} {
  set loads {}
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set before [{*}$measure]
  set end    [delay_chain $tail $prefix 0 2 $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end
  }
  set count 2
  set now   [{*}$measure]
  for {set round 0} {$round < 3} {incr round} {
    set step [expr {($now - $before) / $count}]
    if {$step <= 0} {
      error "tree_repair: the $prefix chain adds no delay"
    }
    set more [expr {int(round(($target - $now) / $step))}]
    if {$more <= 0} break
    set driver [[$end getFirstOutput] getInst]
    set input  [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [delay_chain $input ${prefix}_extra$round 0 $more $x $y]
    incr count $more
    set now [{*}$measure]
  }
  puts [format "tree_repair: %s %d buffers, %.1f ps for a target of %.1f ps" $prefix $count $now $target]
}

# Arrivals are measured on the propagated tree before the constraints are
# read again, since a port delay with a reference pin can't be replaced.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

source [file dirname [info script]]/nominal_timing.tcl
nominal_timing
set dbu [$block getDbUnitsPerMicron]


# ----------------------------------------------------------------------------
# Spread leaves
# ----------------------------------------------------------------------------
# The tree builder can leave a few far registers in one leaf. In run R5 one
# BUFx16f drove return port registers 140 um apart, 86.9 ps of clock slew at
# TT against 60. A leaf of registers without clock gates whose registers span
# more than leaf_span um (width plus height) is cut at the widest gap along
# its longer side until every part fits. Each part but the one nearest the
# driver gets a copy of the leaf buffer on the same input net, and the tree's
# dummy loads stay.
set leaf_span 70.0

proc leaf_parts {sinks limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut 1
  set gap -1.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  return [concat [leaf_parts [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [leaf_parts [lrange $sorted $cut end] $limit]]
}

# A proc of its own keeps its names out of the hook's scope, which the
# scan restitch below shares.
proc split_spread_leaves {block dbu limit} {
  set split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set sinks  {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      } else {
        set registers_only 0
      }
    }
    if {!$registers_only || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parts [leaf_parts $sinks $limit]
    if {[llength $parts] < 2} continue

    lassign [$driver getLocation] driver_x driver_y
    set nearest 0
    set best    1e30
    for {set index 0} {$index < [llength $parts]} {incr index} {
      foreach sink [lindex $parts $index] {
        set distance [expr {abs([lindex $sink 1] * $dbu - $driver_x) + abs([lindex $sink 2] * $dbu - $driver_y)}]
        if {$distance < $best} {
          set best    $distance
          set nearest $index
        }
      }
    }

    set input [[$driver findITerm A] getNet]
    for {set index 0} {$index < [llength $parts]} {incr index} {
      if {$index == $nearest} continue
      set part [lindex $parts $index]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $part {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set x [expr {int($sum_x / [llength $part] * $dbu)}]
      set y [expr {int($sum_y / [llength $part] * $dbu)}]
      set output [clock_buffer [$driver getName]_part$index [[$driver getMaster] getName] $input $x $y]
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr split_count
    }
    puts [format "tree_repair: leaf %s cut into %d parts" [$net getName] [llength $parts]]
  }
  puts "tree_repair: $split_count leaf buffers added for spread leaves"
}

split_spread_leaves $block $dbu $leaf_span
detailed_placement

# Clock gate branches: see clock_gates.tcl.
estimate_parasitics -placement
balance_gates $block 10.0 [slow_register_mean clk] gate_clock
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register file clocks
# ----------------------------------------------------------------------------
# The register files hang on a branch of their own from the clock root, with
# a buffer beside each. Their inputs need 50 ps of hold at every corner, and
# the paths into them and out of them had over 300 ps of setup slack in run
# P6, so the branch leads the flops' mean arrival by 100 ps at SS (about 55
# ps at FF). Their input hold is then met without delay buffers.
set macro_lead 100.0
set root_net [$block findNet [lindex [lindex $::macro_clock_pins 0] 1]]
set root_box [[lindex [$root_net getBTerms] 0] getBBox]
set root_x   [$root_box xMin]
set root_y   [$root_box yMin]
# The delay chain goes between the root buffer and the trunk buffer, so that
# the trunk, not a BUFx2 of the chain, drives the long net to the macros. In
# run P11 the chain's last BUFx2 drove that net, and two buffers already put
# the register files at 375.1 ps against a target of 286.4 ps.
set root     [clock_buffer macro_clock_root BUFx12_ASAP7_75t_L $root_net $root_x $root_y]
set trunk    [clock_buffer macro_clock_trunk BUFx12_ASAP7_75t_L $root [expr {$root_x + 2 * $dbu}] $root_y]

set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![info exists macro_nets($name)]} {
    set box [$iterm getBBox]
    set macro_nets($name) [clock_buffer macro_clock_[incr macro_count] BUFx4_ASAP7_75t_L $trunk \
                             [expr {[$box xMin] - 2 * $dbu}] [$box yMin]]
  }
  $iterm connect $macro_nets($name)
  lappend macro_pins "$name/[[$iterm getMTerm] getName]"
}
estimate_parasitics -placement
repair_clock_nets
tune_chain $root macro_clock_delay $root_x $root_y [expr {[slow_register_mean clk] - $macro_lead}] \
  [list apply {{pins} {estimate_parasitics -placement; mean_pin_arrival clk $pins}} $macro_pins]

# ----------------------------------------------------------------------------
# Control clock
# ----------------------------------------------------------------------------
# ctl_clk has a tree of a few hundred flops against more than ten thousand on
# clk, so its root is delayed to clk's mean arrival for the crossings.
set control_net [$block findNet ctl_clk]
set control_box [[lindex [$control_net getBTerms] 0] getBBox]
tune_chain $control_net ctl_clk_delay [$control_box xMin] [$control_box yMin] [slow_register_mean clk] \
  [list slow_register_mean ctl_clk]

global_connect

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival, which exists only now.
read_sdc $::env(FLOW_SDC_FILE)
sta::set_crpr_enabled 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
proc report_slack {label} {
  foreach {scene side} {slow max slow min fast min} {
    lappend figures [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]] \
                    [format %.1f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]]
  }
  puts [format "tree_repair: %-6s setup slow %s / %s ps  hold slow %s / %s ps  hold fast %s / %s ps" $label {*}$figures]
}

set report [open $::env(REPORTS_DIR)/4_tree.rpt w]
foreach scene {slow fast} {
  foreach clock {clk ctl_clk} {
    puts $report [format "mean register arrival  %-8s %-5s %7.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
close $report
report_clock_latency -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/4_tree.rpt
report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/4_tree.rpt
report_clock_skew -hold  -digits 1 >> $::env(REPORTS_DIR)/4_tree.rpt
report_slack before

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# The kit's hold buffers (HB*) give several times the delay of BUFx2 in the
# same area, so hold repair may use them, while the platform bars the rest of
# the xp cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

penalty_timing
repair_timing_helper -setup
clear_penalties
nominal_timing
repair_timing_helper -hold

# Nominal timing gives each hold check the same margin, while the derates
# charge a path by the length of its launch and capture branches below their
# common point. A second pass with derates and reconvergence removal repairs
# the paths between distant branches only.
signoff_timing
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SIGNOFF_HOLD_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
signoff_timing
report_slack after

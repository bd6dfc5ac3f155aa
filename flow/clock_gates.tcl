# ============================================================================
# clock_gates.tcl : clock buffers and clock gate branch balancing
# ============================================================================
# Sourced by the tree stage (tree_repair.tcl) and by the routed timing repair
# (route_eco.tcl). Arrivals come from signoff's constraint helpers
# (::clock_arrival), on whatever parasitics the caller has loaded.

# A buffer at x y driving a new clock net. The net takes a suffix, because
# Verilator refuses an instance and a net of the same name in the netlist.
proc clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Mean arrival of a clock at a list of pins, in ps at the slow corner
proc mean_pin_arrival {clock pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]}]
  }
  return [expr {$total / [llength $pins] * 1e12}]
}

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------
# The tree builder balances each gate's branch on its own, and in run P8 the
# flops' mean arrival per gate ran from 457 ps (u_cg_line_out, 1,193 flops) to
# 582 ps at SS, which put 60 to 100 ps of skew on the paths into line_out.
# balance_gates gives each gate whose flops arrive more than lateness ps before
# target (the flops' mean) a delay chain at its clock input, with buffers named
# prefix_N_M. Gates are taken from the most flops down,
# and every group is measured again before its chain, because a chain ahead of
# a gate also delays the gates below it. The chains sit at their gates, so
# their short nets are left out of the arrivals until the next estimate.
proc gate_flops {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match {*DF[FHL]*} $master]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc balance_gates {block lateness target prefix} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    set pins [gate_flops $inst]
    if {[llength $pins] >= 8} {
      lappend groups [list [llength $pins] $inst $pins]
    }
  }
  set chains 0
  foreach group [lsort -integer -decreasing -index 0 $groups] {
    lassign $group count gate pins

    # Gates of ctl_clk have no arrival of clk, and stay as built.
    if {[catch {mean_pin_arrival clk $pins} before]} continue
    if {$before > $target - $lateness} continue

    # One buffer at a time, while the next one is likely to end nearer the target
    set clock_pin [$gate findITerm CLK]
    set box [$gate getBBox]
    incr chains
    set buffers 0
    set mean $before
    set step 0.0
    while {$buffers < 8 && $target - $mean > $step / 2} {
      set input [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [clock_buffer ${prefix}_${chains}_$buffers BUFx2_ASAP7_75t_L $input \
                            [$box xMin] [$box yMin]]
      incr buffers
      set mean [mean_pin_arrival clk $pins]
      set step [expr {($mean - $before) / $buffers}]
    }
    puts [format "balance_gates: %s (%d flops) from %.1f to %.1f ps with %d buffers" \
            [$gate getName] $count $before $mean $buffers]
  }
  puts [format "balance_gates: %d gate branches delayed towards %.1f ps" $chains $target]
}

# ============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# The chains are first stitched by location, before the tree exists, so
# neighbours in a chain often sit on different leaves. Each such hop carries
# the derated difference of two branches into its hold check. Here each chain
# keeps its flops and ports, and is reordered so that the flops of one leaf
# follow each other, with the leaves visited in the same snake as before.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set table [open $::env(RESULTS_DIR)/scan_chains.tsv r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] chain clock position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_restitch: $name of chain $chain is not in the design"
  }
  lappend members($chain) $inst
  set chain_clock($chain) $clock
}
close $table

# Input of the buffer ahead of scan_out, fed by the chain's last flop
proc scan_out_load {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set load ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_restitch: scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      if {$load eq ""} {
        error "scan_restitch: scan_out\[$index\] has no buffer behind its last flop"
      }
      return $load
    }
    set load [$inst findITerm A]
    set net  [$load getNet]
  }
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------
set output [open $::env(RESULTS_DIR)/scan_chains_tree.tsv w]
puts $output "chain\tclock\tposition\tinstance\tinverted"

foreach chain [lsort -integer [array names members]] {
  set flops $members($chain)
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_load  [scan_out_load $chain]

  # leaves and their centres
  array unset leaf
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend leaf([[[$inst findITerm CLK] getNet] getName]) [list $inst $x $y]
  }
  set groups {}
  foreach name [array names leaf] {
    set sum_x 0
    set sum_y 0
    foreach flop $leaf($name) {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set count [llength $leaf($name)]
    lappend groups [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }

  # snake over the leaves in rows of about 128 flops
  set total [llength $flops]
  set rows  [expr {2 * int(ceil($total / 256.0))}]
  set order {}
  set row_groups {}
  set row_count 0
  set row 0
  foreach group [lsort -integer -index 2 $groups] {
    lappend row_groups $group
    incr row_count [lindex $group 3]
    if {$row_count >= ($row + 1) * $total / $rows && $row < $rows - 1} {
      set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      foreach member [lsort -integer $direction -index 1 $row_groups] {
        lappend order [list [lindex $member 0] $direction]
      }
      set row_groups {}
      incr row
    }
  }
  set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
  foreach member [lsort -integer $direction -index 1 $row_groups] {
    lappend order [list [lindex $member 0] $direction]
  }

  # new stitching
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $out_load disconnect
  set previous $first_net
  set position 0
  foreach entry $order {
    lassign $entry name direction
    foreach flop [lsort -integer $direction -index 1 $leaf($name)] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_tree_$position"]
        [$inst findITerm QN] connect $previous
      }
      puts $output "$chain\t$chain_clock($chain)\t$position\t[$inst getName]\t[expr {$position % 2}]"
      incr position
    }
  }
  $out_load connect $previous
  if {$position != $total} {
    error "scan_restitch: chain $chain has $position flops after reordering, $total before"
  }
  puts "scan_restitch: chain $chain, $total flops on [llength $groups] leaves"
}
close $output

# ----------------------------------------------------------------------------
# Nets left without loads
# ----------------------------------------------------------------------------
set removed 0
foreach net [$block getNets] {
  if {![string match scan_* [$net getName]]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_restitch: $removed stitching nets without loads removed"

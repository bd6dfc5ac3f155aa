# ============================================================================
# nominal_timing.tcl : derate-free timing for repair on the propagated tree
# ============================================================================

# With reconvergence pessimism removal on, every change retimes the whole tree
# (11 s a change on this design, against 0.17 s without). Without it the
# derates would charge each path about 50 ps on the branch that its two flops
# share, so repair runs with neither, and the setup margin stands in for the
# derate of the data path.
proc nominal_timing {} {
  sta::set_crpr_enabled 0
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
    set_timing_derate $side 1.0 -cell_delay [get_lib_cells */fakeregfile_*]
  }
}

proc signoff_timing {} {
  read_sdc [file dirname $::env(FLOW_SDC_FILE)]/environment.sdc
  sta::set_crpr_enabled 1
}

# Setup repair runs on nominal timing with a setup uncertainty on each capture
# clock pin that carries what the derates and reconvergence removal change at
# that register, measured once on sign-off's view. Sign-off's view itself
# retimes the whole tree after every change (11 s a change on this design).
# Run P9's nominal repair with a 30 ps margin for the derates left its routed
# worst path 77 ps short (repair E1: nominal +3.5 ps, derated -74.3 ps), and
# the derates without reconvergence removal, used for run P10, charge the
# clock path that launch and capture share: on P10's tree database they read
# a TNS of -64.3 ns where sign-off's view reads -12.0 ns. With the pin
# uncertainties the worst slack is sign-off's within 1 ps and the TNS -20.2 ns
# (trial T4), since each register takes the largest charge of its inputs.
proc penalty_timing {} {
  set endpoints [all_registers -data_pins]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend endpoints [get_pins [get_full_name $gate]/ENA]
  }
  signoff_timing
  foreach pin $endpoints {
    set signoff([get_full_name $pin]) [get_property $pin slack_max]
  }
  nominal_timing
  set charge [dict create]
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set derated $signoff($name)
    set nominal [get_property $pin slack_max]
    if {![string is double -strict $derated] || ![string is double -strict $nominal]} continue
    if {abs($derated) > 1e6 || abs($nominal) > 1e6} continue
    set inst [file dirname $name]
    set extra [expr {max(0.0, $nominal - $derated)}]
    if {![dict exists $charge $inst] || $extra > [dict get $charge $inst]} {
      dict set charge $inst $extra
    }
  }
  set ::penalty_pins {}
  dict for {inst extra} $charge {
    set clock_pin [get_pins -quiet $inst/CLK]
    if {$clock_pin eq ""} continue
    set_clock_uncertainty -setup [expr {$::env(SETUP_UNCERTAINTY) + $extra}] $clock_pin
    lappend ::penalty_pins $clock_pin
  }
  puts "penalty_timing: [llength $::penalty_pins] capture clock pins charged"
}

proc clear_penalties {} {
  if {![info exists ::penalty_pins]} return
  foreach clock_pin $::penalty_pins {
    unset_clock_uncertainty -setup $clock_pin
  }
  set ::penalty_pins {}
}

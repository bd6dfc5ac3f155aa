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

# Setup repair runs with sign-off's derates and without reconvergence removal.
# Run P9's nominal repair at the tree and at global routing used a 30 ps
# margin for the derates. On its routed database (repair E1) the worst
# nominal slack was +3.5 ps where the derated one was -74.3 ps: a path's launch and
# capture branches below their common point are 350 to 450 ps long, and the
# derates charge 10% of that on top of 5% of the data path. Without
# reconvergence removal the branches' common part, about 130 ps from the root,
# is charged too, so this view is pessimistic by about 13 ps.
proc derated_timing {} {
  read_sdc [file dirname $::env(FLOW_SDC_FILE)]/environment.sdc
  sta::set_crpr_enabled 0
}

P9 signed off as routed, a stronger grid, and repair of the routed database
============================================================================

Run P9 (frozen RTL, commit b63e629) is the first clean detailed route. This
record holds its whole sign-off run, the project's own checks on its final
database, the grid trial T3 that the IR-drop miss called for, the repair
rounds E1 to E5 on its routed database, and run P10, the first run of the
flow with the changes that these gave.

Sign-off of P9
--------------

``signoff run signoff/gather_engine.toml -j 10 --record`` on P9's GDS, with
the configuration and RTL of commit 772eea6 (the RTL of commit 2f7f8a2, whose
only change after the freeze sets the lane-match diagonal; the equivalence
and ``rtl`` items compare that RTL with P9's netlist and pass). It ran from
01:22 to 02:58 (the timing audits take most of it) and ended::

    SIGNOFF FAIL gather_engine (not signed off): 19 passed; failed: rtl, structure, routing, drc, lvs;
    open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The five failed items failed only on their pending rows, which described run
P8's first-pass route and were no longer true: routing (7 items), DRC on the
66 windows drawn, LVS, ``rtl`` and ``structure`` pass on P9. The rows were
removed. The four open items are P9's real misses:

======================  =====================================================================================
Item                    P9
======================  =====================================================================================
slack                   setup -73.6 ps at SS in ``func`` (``ret0_tag[3]`` to ``u_line_table.line_hit[1]``,
                        launch clock 559 ps, capture clock 441 ps), 1,952 of 28,166 endpoints, 40.96 ns in
                        all; hold -9.3 ps at FF and -2.4 ps at TT (a scan input, 36 endpoints at FF)
clocks                  port skew 60.5 ps at SS against 50 (150 of 1,818 port registers), 52.2 at TT, 50.3 at FF
electrical              23 pins over the 320 ps slew limit at SS, worst 364.4 ps
ir                      VSS 5.51% (38.6 mV), VDD 4.12% (28.8 mV) against 3%, at the east ``line_buffer`` macros
======================  =====================================================================================

Against P8's diagnostic route, setup is 27.7 ps better, hold at FF 7.5 ps
better and the ``shift`` hold miss on ``rst_n`` is gone; port skew is better
(60.5 against 76.9 ps) but now spread over more registers. The IR figures are
P8's to the digit, since neither the grid nor the placement of the macros
changed. runs/signoff.csv holds the run's figures.

The project's own checks on P9's final database (``make checks``):

==================  =====================================================================================
Check               P9
==================  =====================================================================================
scan shift          PASS, 9 chains, 13,149 flops, every chain shifted at its table length
X check             PASS, control outputs known on all 885 cycles after reset
utilization         PASS, 45.8% at the floorplan
SLVT share          PASS, 14.7% of 78,136 cells
clock skew          FAIL, 100.57 ps for ``clk`` at SS (``enable_line_out`` to ``u_line_out.last_keep[1]``),
                    38.36 ps for ``ctl_clk``; insertion of ``clk`` 319 to 567 ps at SS
idle power          PASS, 2.436 mW idle against 30.836 mW of the workload (7.9%)
merge reach         MISSED, ``two_streams_512`` (the model, unchanged)
==================  =====================================================================================

Trial T3: the grid over the register files
------------------------------------------

Sign-off's drop map of P8 put the worst nodes at the macros ``g_ram[6]`` and
``g_ram[7]`` on the east edge (VSS) and ``g_ram[2]`` and ``g_ram[3]`` (VDD).
Two causes were read from the grid. The M7 straps stood every 21.6 um for
each net, so the nearest VSS M7 straps to the east macros were at x = 198.3
um, 8 to 16 um from them along the 0.288 um M6 straps. And the core's M5
straps, every 5.4 um, crossed each 8.36 um wide macro once for each net or
only at its edge, where pdngen placed no via (88 PDN-0110 warnings).

The trial took P8's tree database, removed the grid, built it again with
pdngen from each variant of flow/pdn.tcl, and solved it with OpenROAD's
``analyze_power_grid`` under the settings of P8's sign-off run (its bump
points, layer resistances and cell powers). The unchanged grid gave P8's
sign-off figures to the digit, so the trial measures what sign-off measures:

==============================================  ===============  ===============  =================================
Grid                                            VSS              VDD              Worst node
==============================================  ===============  ===============  =================================
as in P8 and P9                                 5.51% (38.6 mV)  4.12% (28.8 mV)  ``g_ram[7]``, ``g_ram[3]``
M5 straps every 1.08 um over the macros         5.76% (40.3 mV)  3.13% (21.9 mV)  ``g_ram[6]``, ``g_ram[2]``
M7 straps every 10.8 um                         2.82% (19.7 mV)  2.66% (18.6 mV)  ``g_ram[5]``, ``g_ram[3]``
both                                            1.98% (13.9 mV)  2.06% (14.4 mV)  ``macro_clock_10`` (197.4, 87.5)
==============================================  ===============  ===============  =================================

Both changes went into flow/pdn.tcl (commit 35d1466). The M7 straps take
10% of M7's tracks instead of 5%. On P9's routed database the new shapes
overlap the wires of 328 signal nets (213 M5, 113 M7 and 37 M6 shapes).

Repair of P9's routed database
------------------------------

flow/route_eco.tcl repairs a routed database and routes again only what it
changed. Its rounds on P9's route (``FLOW_VARIANT=eco9``), in order:

* E1 (the script of commit 35d1466): gate branches balanced on the extracted
  parasitics (57 branches towards the flops' mean of 470.0 ps; TNS from
  -40.96 to -30.76 ns, WNS -74.3 ps), then setup repair on nominal timing
  with a 50 ps margin. Repair estimated no net that it changed (EST-0027) and
  inserted no buffer (RSZ-0075 on every try), so it only resized 520 cells;
  79 hold buffers followed. Its detailed route went through every region at
  about 12 minutes for each tenth at six threads, and was stopped so that the
  grid could go into the same route.
* E2: the grid built again, then parasitics estimated on the global routes
  for every net. The flops' mean then read 521.3 ps, 86 branches were
  delayed for it, and repair stopped on EST-0104 because the balancing edits
  were left unestimated.
* E3: balancing on the extracted parasitics, but read before the grid, whose
  ``global_connect`` dropped them: the mean read 316.3 ps. Repair then
  stopped on RSZ-0074, since global routing of a routed database leaves some
  nets' routes short of their pins.
* E4: extraction after the grid. Legalization and global routing dropped the
  extracted parasitics again, so setup repair found no miss and hold repair
  inserted over 1,000 buffers against misses of up to 121 ps that were not
  there. It was stopped before its route.
* E5 (the script of commit 4ec1028): the extracted parasitics read again
  after global routing. The lines that the script prints::

      route_eco: routed         slow max -74.5 (-40263)  fast min -9.1 (-124)   slow min 5.4 (0)
      route_eco: balanced       slow max -75.2 (-31004)  fast min -16.3 (-114)  slow min -12.1 (-37)
      route_eco: legalized      slow max -75.2 (-31004)  fast min -16.3 (-114)  slow min -12.1 (-37)
      route_eco: global routes  slow max -74.5 (-30233)  fast min -18.2 (-149)  slow min -15.9 (-55)

  (worst slack and, in brackets, total negative slack in ps, with sign-off's
  derates and reconvergence removal).

  Setup repair then resized 2,178 cells (1,167 up, 1,011 to another
  threshold flavour) and inserted no buffer; it ended at -59.9 ps on its own
  view (derates without reconvergence removal), with 1,784 endpoints short
  of the 10 ps margin. Hold repair inserted 519 buffers, and 2,149 nets lost
  their wires. Its detailed route read 0 violations at 10% and 20% of the
  first pass and 1,191,922 at 30% and 40%, so it was stopped. The cause was
  not found. Two faults of the script are known: it kept the old wires of
  the cells sized up, whose pins lie elsewhere (fixed in commit def565c), and
  the signal wires under the new straps were left for the router to find.
  Rebuilding the grid of a routed database is not pursued further: run P10
  has the grid from its floorplan.

Repair view
-----------

The flow's setup repair moved from nominal timing with a 30 ps margin to the
derates without reconvergence removal and a 10 ps margin (commit 35d1466).
Timing of P10's tree database on the placement estimates, read four ways:

==================================================  ===========  ============
View                                                WNS (ps)     TNS (ns)
==================================================  ===========  ============
sign-off: derates and reconvergence removal         -74.4        -12.00
derates without reconvergence removal               -74.4        -64.28
nominal                                             -0.6         -0.00
late derate on the data paths only                  -23.4        -0.71
==================================================  ===========  ============

The view without reconvergence removal finds the worst path right, but
charges the derate on the clock path that launch and capture share, which
for flops of one gate branch is 300 to 450 ps long. It puts five times
sign-off's total on the design, so repair works on thousands of endpoints
that sign-off passes. At P10's global routing it found 3,575 endpoints and
ended at -100.9 ps on its own view with 2,058 cells resized and 460 buffers
added, where sign-off's view read -23.6 ps afterwards. Nominal timing misses
the worst path by 74 ps and the data derate by 51 ps.

Trial T4 measured, once on sign-off's view, what the derates and
reconvergence removal take from each register's inputs (the worst slack of
each data pin and clock gate enable, nominal minus sign-off), and put the
largest charge of each register on its clock pin as a setup uncertainty
above the clocks' 30 ps, on nominal timing. On P10's tree database that view
reads::

    flowview: sign-off                       WNS   -74.4 ps  TNS   -11998.6 ps
    penalty_timing: 13309 capture clock pins charged
    flowview: penalty                        WNS   -75.1 ps  TNS   -20158.8 ps
    flowview: cleared (nominal)              WNS    -0.6 ps  TNS       -0.6 ps
    flowview: sign-off again                 WNS   -74.4 ps  TNS   -11998.6 ps

The worst slack is sign-off's within 1 ps and the total is 1.7 times
sign-off's, against 5.4 times without reconvergence removal; the measure
takes about three minutes. The charges are fixed while repair runs, so they
drift as it changes paths. The flow's setup repair uses this view from
commit a73f51a on (``penalty_timing`` in flow/nominal_timing.tcl); no run has
used it yet. Run P10 was built with the view without reconvergence removal.

Run P10
-------

P10 is the flow of commit f1cf699 from synthesis, in a worktree of its own:
the new grid, gate branches balanced at the tree (66 branches towards the
flops' mean of 491.1 ps), setup repair on the derated view, a derated hold
margin of 8 ps and a slew margin of 10%. The tree stage's and global route's
lines::

    place_repair: after  setup WNS     -4.8 ps  TNS       -4.8 ps  hold WNS slow     7.4 ps  fast   -12.6 ps
    tree_repair: before setup slow -144.8 / -22563.7 ps  hold slow -85.8 / -57052.5 ps  hold fast -67.9 / -56093.6 ps
    tree_repair: after  setup slow -64.3 / -3460.6 ps  hold slow 9.1 / 0.0 ps  hold fast 7.0 / 0.0 ps
    route_finish: 0 nets over the antenna ratio after global routing
    global route report_wns: wns max -23.64     (P9: -12.78)
    global route report_tns: tns max -72.44     (P9: -36.02)
    Design area 15133 um^2 50% utilization.

Global routing has no overflow (M2 52.7%, M3 47.6%, M7 5.6% with the
doubled straps). The tree stage added 2,513 hold buffers in its two passes
(P9: 2,126) and global routing 116 more (P9: 154). On P9 the same report read
-12.8 ps at global routing and sign-off -73.6 ps on the route, so the global
routes' estimate missed about 60 ps there. Part of it is the tree: on the
extracted parasitics of P9's route, repair E1 found gate branches whose flops
arrive 13 to 57 ps before the flops' mean. P10's tree was balanced on the
placement estimate, and whether the route keeps that balance is not yet
known.

P10's detailed route ran alone at 14 threads from 04:18. Its first pass left
32,110 violations (44 min; P9: 33,048 in 40 min), the first repair iteration
5,748 (55 min; P9: 5,957) and the second 4,758 (47 min; P9: 5,272), so the
doubled M7 straps and the macro straps route as the old grid did. At 06:51,
when this record was written, the third iteration was running.

How these were run
------------------

The repairs ran the script through ORFS's ``run`` target in a flow variant
of their own, after copying P9's ``5_route_drt.odb`` and ``5_route.sdc`` to
``build/flow/results/asap7/gather_engine/eco9``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk FLOW_VARIANT=eco9 NUM_CORES=8 \
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" SKIP_REPORT_METRICS=1 \
      FLOW_SDC_FILE=$PWD/constraints/flow.sdc ECO_SETUP_MARGIN=10 ECO_GRID=1 \
      run RUN_SCRIPT=$PWD/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco

(E1 ran at six threads with a 50 ps margin and without ``ECO_GRID``.) Run
P10 ran ``make cts`` and then ORFS's ``do-grt`` in a worktree at commit
f1cf699, and its detailed route ORFS's ``do-5_2_route do-5_3_fillcell
do-5_route do-5_route.sdc`` at ``NUM_CORES=14``, alone on the machine. The
flow's stage stamps include flow/config.mk, so ``make`` at a later commit
starts P10 again from synthesis.

Run R2: the base rebuilt from committed files on a new machine
==============================================================

The build cache of runs P12 and R1 was lost with the machine it lay on, so
``make final`` was run from an empty build folder on the flow inputs of
commit ``36f3c4a`` (the flow is unchanged since run R1's commit
``910e6bc``). Every stage ran again at its pinned thread count: eight
threads, and fourteen for the detailed route. This is run R2; it is now the
base.

Stage times
-----------

From the flow's logs (``Elapsed time`` lines), started 11:45 UTC:

=============================  ============
Stage                          Time
=============================  ============
synthesis (1_2_yosys)          2 min 30 s
floorplan, macros, taps, grid  2 min
global placement               5 min 19 s
repair and detailed placement  8 min 15 s
clock tree with repair         15 min 38 s
global route with repair       14 min 59 s
detailed route                 56 min 11 s
routed repair (``make eco``)   under 4 min
final report and GDS           7 min
=============================  ============

The whole flow took about two hours. The detailed route's first pass left
30,283 violations in 13 min 13 s (P12: 30,392 in 39 min 18 s), and the route
converged in five iterations (30,283, 5,056, 3,787, 126, 0), much as P12's
did::

    [INFO DRT-0267] cpu time = 11:29:37, elapsed time = 00:55:06, memory = 28617.24 (MB), peak = 36515.02 (MB)

P12's route took 34 h 56 min of CPU time for 3 h 0 min; R2's took 11 h 30
min for 55 min, with nearly the same violations in each pass. The machine,
not the design, made the difference: this machine runs the same work about
three times faster. The detailed route is now inside the 90-minute aim. The
first pass's table by layer is P12's within a few percent (M2 end-of-line
keep-outs 9,912, against 9,924), so the cause that P12's record names (the
complex cells with five and six inputs on adjacent M1 tracks, AO221x1 above
all: 1,293 markers of P12's first repair iteration on 1,516 instances) is
still there; padding those masters was prepared and not run.

R2 is not P12's database to the bit: its first pass reads 30,283 violations
against P12's 30,392, so some stage before the route gave a slightly
different result with the same inputs and thread counts. Which stage was not
found; the figures below are R2's own.

Final report and sign-off
-------------------------

The flow's final report (extracted parasitics, 5% derates, one corner at a
time)::

    final_timing: slow max   worst    -54.3 ps  total    -9650.4 ps
    final_timing: slow min   worst     26.1 ps  total        0.0 ps
    final_timing: fast max   worst    206.4 ps  total        0.0 ps
    final_timing: fast min   worst      2.4 ps  total        0.0 ps

The routed repair changed 264 cells' flavour, one clock leaf buffer
(``clkbuf_3_6_0__067269_``, 62.6 ps at SS) among them.

The whole ``signoff run signoff/gather_engine.toml -j 6 --record`` (about 30
minutes) ends::

    OPEN  slack        35 of 36 items passed, 303 s
    FAIL  clocks       16 of 17 items passed, 1802 s
            fail pending/*: nothing fails under the pending row gather_engine:clocks: remove the row
    SIGNOFF FAIL gather_engine (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS misses by 54.3 ps on R1's worst path::

    setup/func/SS  -0.054256 ns (at least 0), lb_read_slot[0]$_SDFFE_PP0P_/QN to u_return_path.pair_slot3[15]$_DFF_P_/D; 862 of 28146 endpoints miss, by 9.647 ns in all

The clock slew at TT now passes at every register clock pin (59.299 ps at
``defer_lane[15]``, against 60), so ``clocks`` failed only on its pending
row, which is removed. Port skew passes (``clk`` 48.68 ps at SS against 50).
Every other item passes: hold (+2.4 ps at FF), slew, electrical rules, IR
drop, routing, DRC, LVS, equivalence, power, the bench, coverage, the
mutants and gate simulation.

=====================================  =====================  =====================
Figure                                 R1                     R2
=====================================  =====================  =====================
setup at SS (sign-off)                 -59.1 ps, 938 ends     -54.3 ps, 862 ends
setup TNS at SS                        -11.48 ns              -9.65 ns
clock slew at TT, worst pin            60.055 ps (fails)      59.299 ps (passes)
port skew at SS, clk                   47.9 ps                48.68 ps
detailed route                         3 h 0 min (P12)        55 min
=====================================  =====================  =====================

The project's own checks
------------------------

``make -k checks checks-fault`` on R2's final database::

    SCAN SHIFT PASS: 9 chains, 13151 flops, every chain shifted at its table length
    XCHECK PASS: control outputs known on all 885 cycles after reset (idle, a 32-index job of 2 lines and 2 reads, idle)
    UTILIZATION PASS: starting 46.2% (cells 11,051 um2, macros 2,996 um2, core 213.4 x 142.6 um) against 45% to 47%
    SLVT SHARE PASS: 17.7% of 81,848 cells (LVT 24,832, RVT 42,490, SLVT 14,526) against at most 25%
    CLOCK SKEW FAIL (skew, insertion, branch spread): worst flop-to-flop skew 124.05 ps (clk, SS) against 57 ps; clk insertion 448.06 ps against 440 ps; spread of clk branch means 24.70 ps against 15 ps; parasitics extracted (6_final.spef)
    IDLE POWER PASS: idle 2.569 mW is 7.9% of the workload's 32.588 mW, standard cells only, against at most 15%; typical corner, parasitics extracted (6_final.spef)

The merge reach stays listed (model/merge_reach.py, unchanged), and every
fault target refused its bad input.

Views
-----

``make views`` was not run on R2 in this session.

The picture runs/r2_routed.png is the flow's final routing picture
(``final_routing.webp.png`` of the final report), scaled to 1,100 pixels
wide with ImageMagick.

ECO revisions on R2
-------------------

``make eco1-apply`` and ``make eco2-apply`` made both edits on R2's final
database::

    eco_apply: ABC proves the edited database at all 62 endpoints of the patch
    eco_apply: 242 cells added, 0 moved, 95 removed, 403 nets touched
    eco_apply: ABC proves the edited database at all 5 endpoints of the patch
    eco_apply: 20 cells added, 0 moved, 5 removed, 55 nets touched

Their windowed route (eco/eco_route.py) was not run on R2. In its place, a
route of the whole placed revision is being tried by hand on ECO 2
(eco/eco_route_whole.py, not yet called by eco.mk): untouched nets keep their
wires and the base's guides, the touched nets and every held net whose wire
crosses a new cell on M1, V1 or M2 lose theirs and get new guides, and the
detailed route runs on the whole database at 14 threads. On ECO 2 it
released 32 held nets, one clock leaf net (``clknet_3_7_0__067269_``) among
them, and its first pass left 1,101 violations and its second 719 (201 metal spacings
on M1 and 505 on M2 among them). The third pass, the first that may rip up
held wires, stopped 4 min in (at 70% of its tiles, 718 violations) with::

    [ERROR DRT-1231] Pin entry_line\[350\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin lb_write_slot\[15\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_line_out.g_slot\[52\].written\[12\]$_SDFF_PP0_/D does not have access point
    eco_route: the router wrote no marker report (build/eco2/route_drc.rpt)

so the script failed, as it must, and wrote no database. The three pins are
on nets that the edit did not touch: the router has no access points for
pins whose nets it did not route in its first passes. The next attempt
releases those nets too (their wires destroyed and routed again) and keeps
the route going; where the 201 M1 and 505 M2 spacings of the second pass
lie was not read, since the router writes its marker report only at the
end. The attempt took 1 h 40 min at 14 threads (39 GB) up to the stop, so
a whole route of a revision costs about as much as the base's own.

Run R3: the base rebuilt again from committed files, on a slower machine
=======================================================================

The build cache of run R2 was lost with the machine it lay on, so
``make final`` was run again from an empty build folder on the flow inputs of
commit ``36f3c4a`` (unchanged since run R1's commit ``910e6bc``), at the
same pinned thread counts: eight threads, and fourteen for the detailed
route. This is run R3. Its final database reads the same timing as R2's to
the tenth of a picosecond and its routed repair changed the same number of
cells, so R3 stands for R2 as the base.

Stage times
-----------

From the flow's logs (``Elapsed time`` lines), started 18:55 UTC; R2's from
its own record:

=============================  ============  ============
Stage                          R3            R2
=============================  ============  ============
synthesis (1_2_yosys)          4 min 58 s    2 min 30 s
floorplan (1st step)           2 min 20 s    2 min
global placement               11 min 35 s   5 min 19 s
repair and detailed placement  17 min 8 s    8 min 15 s
clock tree with repair         32 min 20 s   15 min 38 s
global route with repair       34 min 9 s    14 min 59 s
detailed route                 2 h 29 min    56 min 11 s
final report                   17 min 3 s    7 min
=============================  ============  ============

The whole flow took 4 h 40 min. The detailed route took 30 h 39 min of CPU
time (R2: 11 h 30 min for the same work), so this machine runs the flow
about 2.7 times slower per core than R2's; the detailed route's 90-minute
aim, which R2 met, is missed here by the machine::

    [INFO DRT-0267] cpu time = 30:39:18, elapsed time = 02:27:23, memory = 30229.53 (MB), peak = 36692.89 (MB)

The route converged in five iterations, but not through R2's counts:

==========  =========  =========
Iteration   R3         R2
==========  =========  =========
0           20,873     30,283
1           4,386      5,056
2           3,355      3,787
3           122        126
4           0          0
==========  =========  =========

Which stage differs was not found. The final report and the routed repair
give R2's figures exactly::

    route_eco: 264 cells changed flavour
    final_timing: slow max   worst    -54.3 ps  total    -9650.4 ps
    final_timing: slow min   worst     26.1 ps  total        0.0 ps
    final_timing: fast max   worst    206.4 ps  total        0.0 ps
    final_timing: fast min   worst      2.4 ps  total        0.0 ps

Sign-off
--------

``signoff run signoff/gather_engine.toml -j 12 --record``, started at 23:36
UTC, took 1 h 20 min (its timing audits at SS alone 4,753 s) and ended::

    SIGNOFF OPEN gather_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        35 of 36 items passed, 636 s
          fail setup/func/SS: -0.054256 ns (at least 0), lb_read_slot[0]$_SDFFE_PP0P_/QN to
          u_return_path.pair_slot3[15]$_DFF_P_/D; 862 of 28146 endpoints miss, by 9.647 ns in all
    PASS  clocks       16 of 16 items passed, 4753 s

Every other item passed: lock, design, placement, size, structure, coverage,
bench, grid, crossings, equiv, parasitics, electrical, corners, macros, lvs,
power, gatesim, rtl, ir, routing, drc, mutants, exceptions, constrained, sdc
and goals. The only miss is the listed setup miss, so the run ends OPEN
rather than FAIL. The 15 figures that it recorded are R2's to the digit
(runs/signoff.csv did not change).
These are R2's figures. The slack row of signoff/pending now names runs R2
and R3.

The project's own checks (``make -k -j2 checks``) on R3's final database::

    UTILIZATION PASS: starting 46.2% (cells 11,051 um2, macros 2,996 um2, core 213.4 x 142.6 um) against 45% to 47%
    SLVT SHARE PASS: 17.7% of 81,848 cells (LVT 24,832, RVT 42,490, SLVT 14,526) against at most 25%
    XCHECK PASS: control outputs known on all 885 cycles after reset (idle, a 32-index job of 2 lines and 2 reads, idle)
    SCAN SHIFT PASS: 9 chains, 13151 flops, every chain shifted at its table length
    IDLE POWER PASS: idle 2.569 mW is 7.9% of the workload's 32.588 mW, standard cells only, against at most 15%
    CLOCK SKEW FAIL (skew, insertion, branch spread): worst flop-to-flop skew 124.05 ps (clk, SS) against 57 ps;
      clk insertion 448.06 ps against 440 ps; spread of clk branch means 24.70 ps against 15 ps
    MERGE REACH MISSED: two_streams_512

again R2's figures. The checks' fault tests (``make -k checks-fault``) on
R3: each of the eight refused its bad input (the shortened chain table, the
design without reset, the shrunk core, the all-SLVT copy, the derated clock
cell, the workload's activity as idle, the design without deferred hits, the
bank-group rule in the base's worked picker cases).

ECO revisions on R3
-------------------

Both edits were made again on R3's final database (``make eco1-apply``,
``make eco2-apply``), with R2's counts::

    eco_apply: 242 cells added, 0 moved, 95 removed, 403 nets touched
    eco_apply: 20 cells added, 0 moved, 5 removed, 55 nets touched

The revision's route was changed before this run (eco/README.rst): the fill
cells are taken out for the detailed route and put back after it, as the
flow fills its rows only after its own route. R2's trial had routed with the
fill in place, and the decap cells' M1 obstructions are the likely source of
its 201 M1 and 505 M2 spacing violations after the second pass, a cause
inferred from the cells' LEF and not yet shown by a run. The touched and
released nets now get their guides from an incremental global route, and a
stop on pins without access point (DRT-1231) reruns the route with their
nets released. ``make eco2-route`` started at 00:34 UTC at 14 threads::

    eco_route: 55 touched nets, 32 held nets released across 20 new cells: ...
    eco_route: incremental global route of 87 nets, the guides of the other 82524 kept (1.2 min)
    eco_route: 149675 fill cells taken out for the route

Its first pass took 44 min (35.8 GB at its peak) and left nearly the
violations of R2's trial, with the fill in place::

    [INFO DRT-0199]   Number of violations = 840.
    Viol/Layer          M1     M2     M3     V3     M4     M5
    CutSpcTbl            0      0      0      5      0      0
    EOL                  0      0      3      0      1      0
    Metal Spacing      203    507      7      0      2      1
    Recheck              0     17     13      0      9      2
    Short                0     14     19      0     10      3
    eolKeepOut           0      9      9      0      6      0

So the fill cells are not the cause of the M1 and M2 spacings (R2's trial:
201 and 505). The router writes its marker report only when it ends, and
its passes after the first had, in R2's trial, taken 719 of the 1,101
violations away in a pass and then stopped, so the route was stopped at
01:27 in its second pass, and the same route was started again with one
pass only (``--iterations 1``, build/eco2/trial1), to read where the
markers lie.

The one-pass trial took the router's ``-droute_end_iter 1`` as two passes
(iterations 0 and 1): its first pass gave the same 840 violations, and its
second pass had 815 at half of the die at 02:20 UTC. Whether its marker
report was read before the session's end is stated below; where nothing
follows, it was not.

The second pass ended with 711 violations (``[INFO DRT-0199] Number of violations = 711``), and the
marker report was written (build/eco2/trial1).

Cause of the markers
~~~~~~~~~~~~~~~~~~~~

The report was read in the next session. Of its 711 markers, 705 are metal spacings on M1 and M2
(201 and 504) and 707 name a net that carries one of the tree builder's non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_139``, double spacing; 309 held nets of the clock tree have one), most
of them against ``VDD`` or ``VSS``. The first one in the report::

    violation type: Metal Spacing
        srcs: net:VDD net:delaynet_47_clk
        bbox = (15.3540, 64.5390) - (15.3900, 64.5570) on Layer M1

is 18 nm between the M1 rail's edge and the clock wire, the layer's default spacing and half the
rule's. The base's route drew those wires, ended with no violation and passes sign-off's layout
check, but the router, reading them back from the database, applies the rule to them where they
reach their pins beside a rail, and rips up their neighbours over it without end. The fill cells
have no part in it.

Fix: the held nets' rules are taken off for the detailed route and put back before the database is
written (eco/eco_route_whole.py); nets that are routed again keep theirs (none of ECO 2's 87 does).

ECO 2 routed
~~~~~~~~~~~~

``make eco2-route`` with that fix, from 03:37 UTC at 14 threads::

    eco_route: 55 touched nets, 32 held nets released across 20 new cells: ...
    eco_route: incremental global route of 87 nets, the guides of the other 82524 kept (1.0 min)
    eco_route: 149675 fill cells taken out for the route
    eco_route: non-default rules taken off 309 held nets for the route; 0 routed nets keep theirs:
    [INFO DRT-0199]   Number of violations = 136.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: non-default rules of 309 held nets put back
    eco_route: 149675 fill cells back
    eco_route: 0 violations after the detailed route, 32 held nets released, 0 nets with guides but without wires (30.9 min)

==========================  ================  ================
Pass                        trial (rules on)  run (rules off)
==========================  ================  ================
0                           840 (44 min)      136 (14 min)
1                           711               4 (14 min)
2                           --                0 (4 s)
==========================  ================  ================

The 136 markers of the first pass were ordinary ones around the routed nets (shorts, end-of-line
rules and cut spacings on M2 to M6). The whole route took 31 minutes, peak 33.6 GB.

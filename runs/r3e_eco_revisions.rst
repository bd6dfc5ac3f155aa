Run R3-E: both engineering changes on run R3's database
=========================================================

Run R3-E is ``make eco1`` and ``make eco2`` on run R3's final database (flow
inputs of commit ``36f3c4a``), with the revision scripts of the commits named
below, on the same machine as R3 (15 cores, about 2.7 times slower per core
than R2's). The edits are those of runs/r3_rebuild.rst (section ECO revisions
on R3)::

    eco_apply: 242 cells added, 0 moved, 95 removed, 403 nets touched
    eco_apply: 20 cells added, 0 moved, 5 removed, 55 nets touched

ECO 1 changes 173 base cells to their SLVT flavour (R1-E: 177); ECO 2
changes none.

First route: held clock nets' rules off (commit 2c30c86)
--------------------------------------------------------

The cause of the 711 markers of ECO 2's trial route (the held clock nets'
non-default rules, runs/r3_rebuild.rst) was removed, and both routes ended
with no violation: ECO 2 in 31 minutes (136, 4, 0 violations after its
passes), ECO 1 in 41 minutes (global route 7.8 minutes; 1, 1, 0 after its
last three passes)::

    eco_route: 0 violations after the detailed route, 32 held nets released, 0 nets with guides but without wires (30.9 min)
    eco_route: 0 violations after the detailed route, 226 held nets released, 0 nets with guides but without wires (41.2 min)

The final stages gave the base's setup at SS (-54.3 ps; ECO 2 -9,584.9 ps
in all, ECO 1 -9,750.4 ps) and hold of +2.4 ps (ECO 2) and +2.2 ps (ECO 1) at
FF. The whole sign-off runs, started at 04:36 (ECO 2, restarted at 04:47 once
the pending rows named R3) and 04:51 (ECO 1), showed every touched net open::

    FAIL  parasitics   0 of 3 items passed, 666 s
            fail SS: 55 of 82666 loaded nets have no or partial parasitics (unrouted or open?): _000325_, _000335_, ...
    FAIL  lvs          6 of 7 items passed, 987 s
            fail opens: 55 of 82692 nets open: _000335_ (_123402_/B on M1 at 5.340 95.202 um does not reach _067376_/A), ...

and on ECO 1 403 nets open in routing and LVS, the number of its touched
nets. Read from ECO 2's routed database, ``_000335_`` has neither a wire nor
a guide. A script that repeats the route's global step on ECO 2's placed
database counted the touched nets with a guide: 0 of 55 before the
incremental global route, 0 after ``global_route -end_incremental``, and none
of them in the guides that ``write_guides`` wrote. The incremental global
route never routed them, so the detailed router never saw them, and the
route's own check, which looked for nets with guides and without wires,
passed. Both sign-off runs were stopped at that point (about 30 minutes in),
and the project's own checks of ECO 2, which had been run on this database,
are not counted.

Fix (commit of this record's first version): the routed nets get guides from
a complete global route, after which every other net's guides are put back
as the base left them, and the route fails if a routed net has no guide or
if any net of two pins or more has no wire. On R3's final database no such
net exists (0 of its nets).

Second route
------------

``make eco2-route`` and then ``make eco1-route`` (one route at a time, 14
threads) from 05:24 UTC::

    eco_route: global route of 87 nets, guides of 82603 nets restored (1.4 min)
    eco_route: 0 violations after the detailed route, 32 held nets released, 0 nets of two pins or more without wires (35.2 min)
    eco_route: global route of 629 nets, guides of 82193 nets restored (7.7 min)
    eco_route: 0 violations after the detailed route, 226 held nets released, 0 nets of two pins or more without wires (36.0 min)

=========  ======================  ======================
Pass       ECO 2 (87 nets)         ECO 1 (629 nets)
=========  ======================  ======================
0          403 (16.6 min)          2,163 (13.5 min)
1          12 (15.6 min)           143 (11.9 min)
2          5                       62
3          0                       2
4          --                      2
5          --                      0
=========  ======================  ======================

The detailed routes' peaks were 33.9 GB (ECO 2) and 34.1 GB (ECO 1). The
final stages (``make eco2``, ``make eco1``) report::

    ECO 2  final_timing: slow max   worst    -54.3 ps  total    -9662.8 ps
           final_timing: fast min   worst      2.4 ps  total        0.0 ps

ECO 2's own checks (``make -k eco2-checks``) on this database::

    SCAN SHIFT PASS: 9 chains, 13154 flops, every chain shifted at its table length
    XCHECK PASS: control outputs known on all 885 cycles after reset (idle, a 32-index job of 2 lines and 2 reads, idle)
    SLVT SHARE PASS: 17.7% of 81,863 cells (LVT 24,835, RVT 42,501, SLVT 14,527) against at most 25%
    CLOCK SKEW FAIL (skew, insertion, branch spread): worst flop-to-flop skew 123.83 ps (clk, SS) against 57 ps;
      clk insertion 448.07 ps against 440 ps; spread of clk branch means 24.60 ps against 15 ps
    IDLE POWER PASS: idle 2.573 mW is 7.9% of the workload's 32.593 mW, standard cells only, against at most 15%

Clock skew fails as on the base (listed). ``make eco2-views`` wrote ECO 2's
ten hand-off views to build/views/eco2, and ``make views`` the base's to
build/views (about 15 minutes each).

Sign-off
--------

``make eco2-signoff ECO_THREADS=8`` (``signoff run
signoff/gather_engine_eco2.toml -j 8 --record``) from 06:48 UTC, beside ECO
1's final stages and sign-off, ended::

    SIGNOFF OPEN gather_engine_eco2 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  slack        35 of 36 items passed, 325 s
          fail setup/func/SS: -0.054264 ns (at least 0), lb_read_slot[0]$_SDFFE_PP0P_/QN to
          u_return_path.pair_slot3[15]$_DFF_P_/D; 865 of 28152 endpoints miss, by 9.655 ns in all
    PASS  routing      6 of 6 items passed, 1479 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  frozen       6 of 6 items passed, 420 s

Every other item passed, among them parasitics, drc, equiv, bench (16 of 16),
coverage (832 of 832 lines, 352 of 352 branches), mutants (30 of 30, 17 of
20 in control logic), gatesim, goals (20 cells against at most 400), ir
(VDD 1.85%, VSS 1.70%), power (113.2 mW) and clocks (clock slew 59.364 ps at
TT against 60, port skew 48.64 ps against 50). The one open item is the
base's listed setup miss on the base's worst path: 0.008 ps and 3 endpoints
more than the base's (-54.256 ps, 862 endpoints, 9.647 ns); which three
endpoints these are was not read. To the report's rounding (-54.3 ps), the
worst slack is the base's. Hold at FF is +2.4 ps (base +2.4).

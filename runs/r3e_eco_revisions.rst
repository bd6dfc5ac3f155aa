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

``make eco1`` (final report on the second route: setup -54.3 ps at SS,
-11,411 ps in all, against -9,750 ps on the first route's database, whose
touched nets had no wires; hold +2.5 ps at FF) and
``make eco1-signoff ECO_THREADS=6`` from 06:58 UTC ended::

    SIGNOFF FAIL gather_engine_eco1 (not signed off): 27 passed; failed: clocks; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  clocks       15 of 16 items passed, 4147 s
          fail port_skew/func/SS/clk: 0.050371 ns (at most 0.05), cmd_addr[12]$_DFF_P_/CLK at 0.4265, mean 0.3761; 7 of 1823 port registers over
    OPEN  slack        35 of 36 items passed, 649 s
          fail setup/func/SS: -0.054265 ns, lb_read_slot[0]$_SDFFE_PP0P_/QN to u_return_path.pair_slot3[15]$_DFF_P_/D;
          903 of 28152 endpoints miss, by 11.41 ns in all

Routing, DRC, LVS (0 opens of 82,824 nets), parasitics, equiv, frozen,
goals (242 cells), bench, coverage (835 of 835 lines, 361 of 361 branches),
mutants (30 of 30, 17 of 20), gatesim, ir and power (113.3 mW) passed. Hold
at FF is +2.5 ps. Setup is on the base's worst path, but with 41 more
endpoints and 1.76 ns more in all than the base; which paths these are was
not read.

ECO 1's own checks (``make -k eco1-checks``)::

    SCAN SHIFT PASS: 9 chains, 13154 flops, every chain shifted at its table length
    XCHECK PASS: control outputs known on all 885 cycles after reset
    SLVT SHARE PASS: 18.1% of 81,995 cells (LVT 24,710, RVT 42,477, SLVT 14,808) against at most 25%
    CLOCK SKEW FAIL: worst flop-to-flop skew 127.44 ps (clk, SS) against 57 ps; clk insertion 457.98 ps
      against 440 ps; spread of clk branch means 21.99 ps against 15 ps
    IDLE POWER PASS: idle 2.583 mW is 7.9% of the workload's 32.695 mW

and ``make eco1-views`` wrote its views to build/views/eco1.

Port skew of ECO 1
~~~~~~~~~~~~~~~~~~

The clock arrivals that the two sign-off runs recorded at SS (``sink`` lines
of timing/func/SS/sta.tsv) were compared register by register: all 12,995
``clk`` registers arrive later on ECO 1 than on the base, by 5.4 ps (the
enable flops) to 13.8 ps, mean 376.1 ps against 368.4 (ECO 2: 368.4). A
script that sums every clock net's wire on both databases found 16 of 1,525
clock nets changed, exactly ECO 1's touched and released clock nets, by 8 um
in all. A timing report of the path to ``enable_idx_in`` with the clock
expanded (sign-off's libraries, SPEF and constraints) shows the added load
on the nets that every register shares::

    net driven by              base cap   ECO 1 cap   delay base -> ECO 1
    clk (in)                   23.3 fF    25.7 fF     40.6 -> 43.3 ps
    delaybuf_53 to 56_clk      2.8-3.0    3.0-3.4     20.2-20.4 -> 20.3-20.6 ps
    clkbuf_0_clk_regs          11.3       12.4        22.6 -> 22.9 ps
    clkbuf_1_0__f_clk_regs     20.5       22.1        30.6 -> 31.9 ps (ECO 1's three flops join this net)

7.1 ps in all at the first register. None of those root nets was routed
again, so their wires are the base's; the load comes from their
neighbours. The ``clk`` input net's section of the two final SPEF files
(read after landing) gives its coupling capacitance as 8.03 fF on ECO 1
against 4.69 fF on the base (to ground 8.01 against 8.91), and the six
largest increases are to nets that ECO 1 routes again, touched or
released::

    _007417_ +1.08 fF (touched)   net19301 +0.64 (released)   net15258 +0.55 (touched)
    _065877_ +0.41 (released)     _043673_ +0.39 (touched)    net15232 +0.33 (touched)

That the held clock nets' double-spacing rule, off during the route, let
those wires come so close is inferred, not yet shown by a run. A
fix to be judged by the next route: keep the rule on the held nets of the
clock root and trunk (or keep routed nets out of their tracks' neighbours),
taking off only the rules whose wires give the rail markers. The row
``gather_engine_eco1:clocks`` in signoff/pending lists the miss with this
cause, added after the run.

Trial after landing: double spacing on ECO 1's routed nets (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep ECO 1's new wires away from the clock root without the held nets'
rules (whose rail markers the router cannot mend), a scratch copy of the
route script (not committed) gave the tree builder's double-spacing rule
(``CTS_NDR_0``) to the 613 routed signal nets for the route, from 09:00 UTC
in build/eco1/trial_ndr::

    eco_route: trial: CTS_NDR_0 given to 613 routed signal nets
    Completing 30% with 6931 violations.
        elapsed time = 00:08:59, memory = 31701.95 (MB).
    Completing 50% with 6931 violations.
        elapsed time = 00:17:53, memory = 36728.11 (MB).

against 2,163 violations after the whole first pass without the rule. It
was stopped at half of its first pass as not converging; the rule on every
routed net is given up. Keeping the routed nets out of the root's
neighbouring tracks only near the root, or placing ECO 1's new cells away
from the clock root's wires, is still to be tried.

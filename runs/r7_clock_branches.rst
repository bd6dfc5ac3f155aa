Run R7: the root clock branches balanced on the routed base
===========================================================

Run R6 met the figures listed before the return repair in sign-off, but the
project's clock skew check read a spread of the ``clk`` branch means of
38.24 ps against the specification's 15 ps (section 14.1), wider than R3's
24.70 ps, and the run record had not read which branches set it
(runs/r6_return_repair_relaid.rst). Run R7 reads the cause, mends it in the
routed repair (commit ``5f1f92e``), and makes the base from that stage on
and both revisions again.

What R6's database showed
-------------------------

The check on R6's final database gave these branch means at SS (extracted,
derated)::

    branch free             661 registers, mean 416.40 ps, 397.15 to 439.75 ps
    branch u_cg_idx_in      565 registers, mean 429.43 ps, 401.06 to 447.83 ps
    branch u_cg_line_out   1805 registers, mean 406.33 ps, 380.30 to 433.09 ps
    branch u_cg_return     5168 registers, mean 409.74 ps, 390.38 to 446.62 ps
    branch u_cg_table      4789 registers, mean 391.20 ps, 371.49 to 417.72 ps

Two branches set the spread. A scratch session on that database with the
slow corner and the final SPEF (scripts not kept) traced the clock from the
port to each root gate:

=================  ====================  ===========================================================
Root gate          Clock at CLK (ps)     Cells above it
=================  ====================  ===========================================================
``u_cg_table``     129.7                 ``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``
``u_cg_return``    140.2                 ``clkbuf_0_clk``, ``clkbuf_1_0__f_clk``
``u_cg_line_out``  152.5                 as ``u_cg_table``, then ``delaybuf_28_clk``
``u_cg_idx_in``    206.2                 as ``u_cg_line_out``, then ``delaybuf_27_clk`` and ``gate_clock_5_0``
=================  ====================  ===========================================================

``gate_clock_5_0`` is the BUFx2 that the tree stage's gate balancing
(``balance_gates`` in flow/clock_gates.tcl) puts at a gate that it delays.
It stands at the gate, 30 um from the BUFx16f that drives it, and took the
clock from 176.5 to 206.1 ps. The tree stage had measured the branch on
placement estimates and 51 of its 565 registers (those not behind a fine
gate) and read 10.8 ps for it. The tree builder balances the branches on
the same estimates. The routed, extracted branches then lie 38 ps apart,
and the runs before differ only in placement (R3 24.70 ps, R5 20.32 ps).

A change of flavour of a root gate moves its whole branch with no new wire.
The same session tried three sets of changes (not kept), each read at SS
for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Changes
     - Spread
     - Setup at SS
     - Hold at FF
   * - none (R6)
     - 38.2 ps
     - -43.4 ps, 815 endpoints, 7.49 ns
     - +3.1 ps
   * - ``u_cg_table``'s gate to RVT; ``u_cg_idx_in``'s gate and its BUFx2 to SLVT
     - 13.6 ps
     - -49.7 ps, 515 endpoints, 4.29 ns
     - -1.0 ps
   * - as above, with ``clkbuf_0_clk_table`` to RVT and ``delaybuf_27_clk`` to SLVT
     - 9.7 ps
     - -56.0 ps, 961 endpoints, 12.01 ns
     - -6.7 ps
   * - as above, with ``delaybuf_20_clk`` to RVT, and ``delaybuf_0_clk`` and
       ``clkbuf_0_clk_idx_in`` (the two buffers that ``u_cg_idx_in`` drives) to SLVT
     - 9.7 ps
     - -56.0 ps, 581 endpoints, 5.38 ns
     - -7.3 ps

With the three steps of the second row the worst path is an input port
path, ``idx_tvalid`` to ``u_idx_in.port_left_q[28]``, whose capture register
now arrives 11 ps earlier; its 14 gates are SLVT already. A buffer below a
root gate moves only part of its branch: in the third row
``clkbuf_0_clk_table`` moved the table's H-tree but not the registers behind
``delaybuf_20_clk``, and the table's own path ``head_lanes[9]`` to
``line_blocked[2]`` lost 12 ps.

The mend
--------

The routed repair (flow/route_eco.tcl, commit ``5f1f92e``) measures the
branch means as the check does, on the detailed route's extracted database,
and moves whole branches by flavour: a root gate, or a buffer of the chain
above it that serves no other branch, one step at a time (SLVT, LVT, RVT).
Each round tries the next step of the latest and of the earliest branch and
takes the one that leaves the narrower spread. It stops at 12 ps
(``ECO_CLOCK_SPREAD``, below the limit so that hold buffers and the
revisions leave room), when no step narrows the spread, or when a step would
take setup at SS below -50 ps (``ECO_CLOCK_SETUP_FLOOR``). The setup swaps
follow, and the branches are taken up once more after them. The hold
section of the stage undoes no clock step, and the hold stage after it
repairs hold.

R7
--

Run R7 is ``make final`` on the flow inputs of commit ``5f1f92e``. The
stages up to the detailed route were up to date (their inputs' content is
R6's), so R7 shares R6's synthesis, placement, tree and detailed route, and
runs the routed repair, the hold stage and the final stage again. The
routed repair read::

    route_eco: routed  slow max -47.4 (-12643)  fast min -14.1 (-17)  slow min -33.6 (-34)
    route_eco: clock branch round 1: u_cg_table.u_icg from ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_R, spread 24.7 ps, setup -47.8 ps
    route_eco: clock branch round 2: u_cg_idx_in.u_icg from ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, spread 18.4 ps, setup -47.8 ps
    route_eco: clock branch round 3: gate_clock_5_0 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, spread 13.5 ps, setup -47.8 ps
    route_eco: clock branches after: free 416.5 u_cg_idx_in 418.2 u_cg_line_out 406.3 u_cg_return 409.7 u_cg_table 404.6, spread 13.5 ps against a goal of 12.0 ps
    route_eco: 420 cells swapped to SLVT for setup
    route_eco: repaired  slow max -43.5 (-3843)  fast min -10.7 (-14)  slow min -22.1 (-22)

The fourth step, ``delaybuf_27_clk`` to SLVT, was refused at the setup
floor both times. The setup swaps, on the same nominal view with each
register's derate charge as before, took 420 cells to SLVT (R6: 359). The
hold stage put four hold buffers ahead of three endpoints (R6: nine ahead of
eight)::

    route_hold: 3 endpoints short of 2 ps
    route_hold: cmd_addr[17]$_DFF_P_/SI -2.0 ps, 13.1 ps with HB1xp67_ASAP7_75t_R
    route_hold: entry_line[378]$_DFF_P_/SI -1.0 ps, 14.4 ps with HB1xp67_ASAP7_75t_R
    route_hold: u_return_path.poison0$_DFF_P_/SI -22.1 ps, 17.5 ps with HB4xp67_ASAP7_75t_R and HB1xp67_ASAP7_75t_R
    eco_route: 0 violations after the detailed route, 1 held nets released, 0 nets of two pins or more without wires (14.0 min)

and the final report read::

    final_timing: slow max   worst    -43.6 ps  total    -3844.7 ps
    final_timing: slow min   worst     18.4 ps  total        0.0 ps
    final_timing: fast max   worst    182.6 ps  total        0.0 ps
    final_timing: fast min   worst      2.7 ps  total        0.0 ps

The project's clock skew check on R7's final database::

    branch free             661 registers, mean 416.40 ps, 397.14 to 439.76 ps
    branch u_cg_idx_in      565 registers, mean 418.20 ps, 389.81 to 436.59 ps
    branch u_cg_line_out   1805 registers, mean 406.29 ps, 380.27 to 433.05 ps
    branch u_cg_return     5168 registers, mean 409.74 ps, 390.38 to 446.62 ps
    branch u_cg_table      4789 registers, mean 404.63 ps, 384.92 to 431.15 ps
    CLOCK SKEW FAIL (skew, insertion): worst flop-to-flop skew 118.88 ps (clk, SS) against 57 ps; clk insertion 446.62 ps
    against 440 ps; spread of clk branch means 13.57 ps against 15 ps; parasitics extracted (6_final.spef)

The spread passes. The per-path charge is R6's (118.88 ps, between two
registers of the free branch, which no step moves) and the insertion is
1.2 ps lower (the latest register is the return branch's).

Sign-off of R7
--------------

``signoff run signoff/gather_engine.toml -j 8 --record`` (``make
signoff-run``), beside ECO 2's sign-off, ended::

    SIGNOFF OPEN gather_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.043555 ns (at least 0), u_line_table.head_lanes[9]$_DFF_P_/QN to
         u_line_table.line_blocked[2]$_SDFFCE_PN0P_/D; 425 of 28132 endpoints miss, by 3.849 ns in all

=====================================  ==============================  ==============================  ==============================
Item                                   R3                              R6                              R7
=====================================  ==============================  ==============================  ==============================
setup at SS (worst, endpoints, sum)    -54.3 ps, 862, 9.65 ns          -43.4 ps, 800, 7.33 ns          -43.6 ps, 425, 3.85 ns
hold at FF                             passes                          +3.1 ps                         +2.7 ps
clock slew at TT (limit 60 ps)         59.299 ps                       38.226 ps                       38.226 ps
slew (limit 320 ps)                    305.4 ps                        302.8 ps at SS                  302.8 ps at SS
port skew, ``clk`` at SS (limit 50)    48.7 ps                         40.10 ps                        32.00 ps
routing                                passes                          passes                          passes (0 opens of 81,760 nets)
own check: per-path clock charge       124.05 ps                       118.88 ps                       118.88 ps
own check: insertion (limit 440 ps)    448.06 ps                       447.83 ps                       446.62 ps
own check: branch spread (limit 15)    24.70 ps                        38.24 ps                        13.57 ps, passes
=====================================  ==============================  ==============================  ==============================

The worst path now lies inside the table's branch: ``head_lanes[9]`` hangs
behind the fine gate ``_124712_`` and is clocked at 392.2 ps, while
``line_blocked[2]`` hangs on the branch's own tree below ``delaybuf_20_clk``
and is clocked at 332.0 ps (sign-off's report, late and early derates). The
paths from the return port's tag register into the table, R6's worst, gained
about the 13 ps by which the table's branch moved. Static IR drop (VDD 2.05%, VSS
1.70%), DRC, LVS, equivalence, gate simulation, the bench, coverage (821 of
821 lines, 350 of 350 branches) and the mutants (30 of 30, 17 of 20 in
control) pass.

Own checks
----------

``make -k checks checks-fault`` on R7's final database: the X check,
utilization (45.9% at the floorplan) and SLVT share (19.2% of 80,937 cells)
passed, and every fault test refused its bad input. The scan shift and idle
power benches did not build: the final netlist holds ``ICGx4_ASAP7_75t_R``
and ``ICGx4_ASAP7_75t_SL``, which the benches had no model of. With the
models of commit ``2fa189f`` (tb/netlist/ICG_ASAP7_75t_R_SL.sv) both were run
again with their fault tests: scan shift passes (9 chains, 13,144 flops),
idle power passes (8.3%, 2.720 of 32.645 mW), and both fault tests fail as
they must. Clock skew fails on the per-path charge and the insertion (above),
and the merge reach of two interleaved streams of 512 indices misses as
before (56 reads against 32), listed. ``make views`` rebuilt the base's
hand-off views.

R7-E: both revisions made again
-------------------------------

``make -j2 eco1 eco2`` on R7's final database, with the patches, edit and
hold stage of run R6-E2 (runs/r6e2_eco_revisions_again.rst), the routes one
after the other under the route lock.

ECO 2 adds 28 cells and removes 8 (ABC proves all 5 endpoints of its patch).
Its first route stopped with DRT-1231 on ``u_line_table.cur_pairs_q[30]``, as
in R6-E2, and the second routed its 71 touched and 44 released nets with no
violation and no net without wires in 13.8 minutes. The hold stage found no
endpoint short of 2 ps. Its sign-off ended::

    SIGNOFF OPEN gather_engine_eco2 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.043527 ns (at least 0), u_line_table.head_lanes[9]$_DFF_P_/QN to
         u_line_table.line_blocked[2]$_SDFFCE_PN0P_/D; 431 of 28138 endpoints miss, by 3.853 ns in all

with hold +2.7 ps at FF, clock slew 38.226 ps and port skew 32.15 ps. Its
own checks: scan shift (9 chains, 13,147 flops), the X check, SLVT share
(19.2% of 80,957 cells) and idle power (8.3%) pass; clock skew fails on the
charge (118.49 ps) and insertion (446.32 ps), and the spread passes (13.67
ps). Its views were rebuilt.

ECO 1's edit added 315 cells (24 fanout buffers among them), removed 249,
sized up 21 base cells on its paths (14 of which moved) and changed 74 base
cells' flavour; ABC proves all 64 endpoints of its patch. The edit read::

    eco_apply: after repair of base cells: worst setup slack through the new cells -38.1 ps (slow corner, derated, placement estimates)
    eco_apply: legalized, after flavour changes: worst setup slack through the new cells 7.4 ps (slow corner, derated, placement estimates)

Its route routed 552 touched and 376 released nets with no violation and no
net without wires in 22.8 minutes. The hold stage read -7.8 ps at FF into
``last_read_bank``, as in R6-E2, and put three HB2xp67 ahead of
``eco1_cell_522``, ``_538`` and ``_540`` (A2, each with about 666 ps of
setup slack), routed clean in 15.2 minutes::

    eco_hold: routed  slow max -47.3  fast min -7.8  slow min 14.5
    eco_hold: buffered  slow max -47.3  fast min 2.1  slow min 14.5

Its sign-off, beside the views of the base, ended::

    SIGNOFF OPEN gather_engine_eco1 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.047288 ns (at least 0), u_line_table.head_lanes[9]$_DFF_P_/QN to
         u_line_table.line_blocked[2]$_SDFFCE_PN0P_/D; 593 of 28142 endpoints miss, by 5.688 ns in all

with hold +2.2 ps at FF, clock slew 38.226 ps and port skew 30.52 ps. The
worst path is the base's, 3.7 ps worse than on the base (R6-E2: -46.3 ps on
the same path). A scratch session on the revision's final database with its
SPEF, the slow corner and the functional constraints (script not kept) read
ECO 1's own endpoints at -30.8 ps (``cmd_addr[26]``), -14.6 ps
(``cmd_tag[2]``) and -32.0 ps (``last_read_bank[1]``); ``last_bank_valid``
and ``issue_entry`` meet timing. Its own checks: scan shift (9 chains,
13,149 flops), the X check, SLVT share (19.3% of 81,006 cells) and idle
power (8.3%) pass; clock skew fails on the charge (118.20 ps) and insertion
(446.62 ps), and the spread passes (12.86 ps). Its views were rebuilt.

=======================  ===============================  ===============================  ===============================
Revision                 R3-E (before the return repair)  R6-E2                            R7-E
=======================  ===============================  ===============================  ===============================
ECO 1, setup at SS       -54.3 ps, 903, 11.41 ns          -46.3 ps, 891, 8.68 ns           -47.3 ps, 593, 5.69 ns
ECO 2, setup at SS       -54.3 ps, 865, 9.66 ns           -43.4 ps, 806, 7.36 ns           -43.5 ps, 431, 3.85 ns
ECO 1, branch spread     21.99 ps                         37.95 ps                         12.86 ps
ECO 2, branch spread     24.60 ps                         38.34 ps                         13.67 ps
=======================  ===============================  ===============================  ===============================

Release run
-----------

``make signoff`` at commit ``78552a8`` (21:00 to 22:33 UTC, 93 minutes) found
every flow, edit, route and hold stage up to date, ran ``make benches``
(every run passes, and both fault runs fail as they must), the base's whole
sign-off alone, its own checks with their fault tests and its views, then
both revisions' sign-offs, checks and views side by side. The three
sign-offs ended SIGNOFF OPEN on setup alone with the figures above (-43.6,
-47.3 and -43.5 ps; 425, 593 and 431 endpoints), and runs/signoff.csv was
written again unchanged. Every own check gave the figures above; make's
status is 2, from the clock skew check (charge and insertion) on all three
and the merge reach check, each a listed miss, and every fault test refused
its bad input.

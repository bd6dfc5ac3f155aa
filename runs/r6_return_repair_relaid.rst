Runs R6 and R6-E: the return repair laid out again
=================================================

Run R5 laid out finding F1's return repair with the flow of R3 and came out
worse than R3 at SS (-68.4 ps, 1,940 endpoints, 47.5 ns against -54.3 ps,
862 and 9.65 ns), and failed clock slew, slew and routing, which R3 passed
(runs/r4_r5_line_table_repair.rst). ECO 1 on it missed by 99.1 ps on a path
of its own (runs/r5e_eco_revisions.rst). Run R6 is ``make final`` on the
causes' fixes in RTL and flow, and run R6-E makes both revisions again on
it, with ECO 1's patch changed for its own path.

Causes and fixes
----------------

Of R5's 1,940 failing endpoints, 1,724 started at the return's tag
register ``ret0_tag``; without them R5 read -52.4 ps over 216 endpoints and
2.26 ns. The repair had put the stray test, a compare of ``ret0_tag`` with
the tag accepted at the last edge, at the head of the table's close and
refusal logic, on registers clocked on the late return-port gate branch.
The test is now made one edge earlier, from the return port's own inputs
and the command being accepted, and registered beside ``ret0_valid`` as
``ret0_live`` in ``return_path``: a return is live if it is valid and its
tag is not the one whose command is accepted at the same edge. That is the
same value as before at every edge, and the table starts its close and
refusal from a register, as before the repair.

R5's clock slew miss was a leaf into which the tree builder had put a few
return port registers 140 um apart. After the tree, tree_repair.tcl now cuts
every leaf of registers that spans more than 70 um (width plus height) at
its widest gap, and each far part gets a copy of the leaf buffer on the same
input net. R5's slew miss was a scan enable net of 61 pins left at 321.7 ps
at SS by repair at a 10% margin; the margin is now 20%.

ECO 1's own R5-E miss, which ends at ``last_read_group``, is not mended:
see R6-E below.

R6
--

Run R6 is ``make final`` on the flow inputs of commit ``277e237``, at the
pinned thread counts; its hold stage was added after the routed repair had
run, and ran from it. Synthesis gave 71,768 cells. The
tree stage cut seven spread leaves and read, before and after its repair::

    tree_repair: before setup slow -97.6 / -41667.0 ps  hold slow -91.0 / -56840.8 ps  hold fast -62.5 / -65117.2 ps
    tree_repair: after  setup slow -23.4 / -1149.1 ps  hold slow 10.0 / 0.0 ps  hold fast 7.3 / 0.0 ps

(R5: -70.4 ps and 11.8 ns after repair). The global route's setup repair
ended at -49.3 ps against R5's -70.1 ps on the same derated view. The
detailed route converged in eight iterations (29,643, 5,220, 3,798, 115, 5,
1, 1 and 0 violations) in 63 minutes at 14 threads, 36 GB at its peak. The
routed repair changed 359 cells to SLVT for setup and no clock leaf buffer,
and read::

    route_eco: repaired  slow max -43.5 (-7319)  fast min -14.1 (-17)  slow min -33.6 (-34)

The detailed route had taken hold below zero at three endpoints: the scan
input of chain 0, ``scan_in[0]``, now reached its first flop's SI pin
(``u_return_path.poison0``, on a leaf about 40 ps later than the mean) with
no cell between, -14.1 ps at FF and -33.6 ps at SS, and two scan hops read
-2.0 and -0.8 ps at FF. The global route had left every hold path at 8 ps or
more. A new stage, ``make hold`` (flow/route_hold.tcl and route_hold.py),
puts hold buffers ahead of every endpoint under 2 ps on the extracted
database and routes their nets with the revisions' whole-database route::

    route_hold: 8 endpoints short of 2 ps
    route_hold: u_return_path.poison0$_DFF_P_/SI -33.6 ps, 14.0 ps with HB4xp67_ASAP7_75t_R and HB1xp67_ASAP7_75t_R
    route_hold: buffered  slow max -43.5 (-7319)  fast min 2.0 (0)  slow min 16.5 (0)
    eco_route: 0 violations after the detailed route, 10 held nets released, 0 nets of two pins or more without wires (16.1 min)

(the other seven endpoints took one HB1xp67 each). The final report read::

    final_timing: slow max   worst    -43.4 ps  total    -7312.4 ps
    final_timing: slow min   worst     16.4 ps  total        0.0 ps
    final_timing: fast max   worst    190.0 ps  total        0.0 ps
    final_timing: fast min   worst      2.0 ps  total        0.0 ps

Sign-off of R6
--------------

``signoff run signoff/gather_engine.toml -j 8 --record`` (``make
signoff-run``), started at 06:57 UTC beside ECO 2's edit and the project's
own checks, took 34 minutes and ended::

    SIGNOFF OPEN gather_engine (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack  fail setup/func/SS: -0.043357 ns (at least 0), ret0_tag[5]$_DFF_P_/QN to
                 u_line_table.gen_old_update[0].count_at[2]$_DFFE_PP_/D; 800 of 28132 endpoints miss, by 7.329 ns in all

The items that R5 failed now pass, with these figures:

=====================================  ==============================  ==============================  ==============================
Item                                   R3                              R5                              R6
=====================================  ==============================  ==============================  ==============================
setup at SS (worst, endpoints, sum)    -54.3 ps, 862, 9.65 ns          -68.4 ps, 1,940, 47.5 ns        -43.4 ps, 800, 7.33 ns
clock slew at TT (limit 60 ps)         59.299 ps                       86.904 ps, 10 pins over         38.226 ps
slew (limit 320 ps)                    305.4 ps                        334.6 ps at FF, 11 pins over    302.8 ps at SS
routing                                passes                          one M3 corner-spacing marker    passes (0 opens of 81,765 nets)
hold at FF                             passes                          +2.4 ps                         +3.1 ps
=====================================  ==============================  ==============================  ==============================

Port skew (``clk`` 40.10 ps against 50, ``ctl_clk`` 8.44 ps), static IR
drop (VDD 2.05%, VSS 1.70%), DRC, LVS, equivalence, gate simulation, the
bench, coverage (821 of 821 lines, 350 of 350 branches) and the mutants (30
of 30, 17 of 20 in control) pass. The worst path still starts at the
return's tag register, on the late return-port gate branch, and ends in the
table's entry updates: the return's close of its entry is the table's
deepest logic from that register.

The bench's stray-return test still sees the repair: in a scratch copy of
the RTL with the stray compare left out (``ret0_live`` loaded with
``ret_valid`` alone), ``make bench`` fails the review and stray_return runs
(a command issued with a tag still in flight).

Own checks
----------

``make -k checks checks-fault`` on R6's final database: scan shift (9
chains, 13,144 flops), the X check, utilization (45.9% at the floorplan),
SLVT share (19.1% of 80,942 cells) and idle power (8.3%, 2.720 of 32.643
mW) pass, and every fault test refused its bad input. Clock skew fails:
118.88 ps of per-path clock charge against 57 (R3 124.05, R5 108.42),
insertion 447.83 ps against 440 (R3 448.06, R5 434.20) and a spread of
branch means of 38.24 ps against 15 (R3 24.70, R5 20.32). The spread is
wider than on either earlier run; which branches set it was not read. The
merge reach of two interleaved streams of 512 indices misses as before (56
reads against 32), listed.

R6-E
----

Both revisions were edited into R6's final database with the scripts of
R5-E (``make eco1-apply``, ``make eco2-apply``).

ECO 1's first edit stopped at its own proof::

    eco_apply: legalized, after flavour changes: worst setup slack through the new cells -61.3 ps (slow corner, derated, placement estimates)
    eco_apply: ABC refutes the edited database at 4 of 62 endpoints, such as e11 e21 e45 ...

although the netlist patch is proved at all 62 endpoints (``make
eco1-compare``). A debug copy of the edit that names them gives
``cmd_addr[1]``, ``cmd_addr[3]`` and ``issue_entry[19]`` among the four, and
the edit without its step that moves new loads to the nearest buffer of
their base signal is refuted at the same four. Their fan-in in the edited
database holds two gates that the flow's timing repair had cloned,
``clone20555`` and ``clone20517``, and the edit had removed the original of
``clone20555``, while the clone went on driving four loads with the old
logic: the patch is made from the synthesized netlist, where the original
drives every load. eco_apply.py now merges each clone of a gate in the fan-in
of a changed endpoint back into its original before the edit, and ECO 1 is
proved::

    eco_apply: 2 clones in the fan-in of the changed endpoints merged into their originals
    eco_apply: legalized, after flavour changes: worst setup slack through the new cells -51.2 ps (slow corner, derated, placement estimates)
    eco_apply: ABC proves the edited database at all 62 endpoints of the patch
    eco_apply: 246 cells added, 0 moved, 98 removed, 411 nets touched

A form of the patch without ``last_read_group`` (the choice set as one
product per entry, both comparisons against the last read's bank) was tried
first, for ECO 1's own R5-E path: it read -128.0 ps through its new cells
after flavour changes and was refuted at 1 of 60 endpoints before the clone
merge existed, and it was backed out (commit ``ac20fb5``); its picker proof
and benches had passed.

ECO 2's edit is proved::

    eco_apply: ABC proves the edited database at all 5 endpoints of the patch
    eco_apply: 28 cells added, 0 moved, 8 removed, 71 nets touched

Its first route reported a pin without access point
(``u_line_table.cur_pairs_q[30]$_DFF_P_/D``, DRT-1231), went on, and left
114 nets without wires. eco_route_run.py ran a route again only when the
router stopped on such pins; it now runs it again whenever they are
reported, with their nets released. The second attempt routed clean (44 held nets
released, 11.5 min). ECO 1's route ended with no violation in 16.5 minutes
(309 held nets released).

Each revision's whole sign-off (``make ECO-signoff ECO_THREADS=7``, the two
side by side) ended::

    SIGNOFF OPEN gather_engine_eco1 (not signed off): 28 passed; open: slack
          fail setup/func/SS: -0.10874 ns, entry_line[196]$_DFF_P_/QN to
          u_read_picker.last_read_group[1]$_SDFFE_PN0P_/D; 884 of 28138 endpoints miss, by 11.02 ns in all
    SIGNOFF OPEN gather_engine_eco2 (not signed off): 28 passed; open: slack
          fail setup/func/SS: -0.043355 ns, ret0_tag[5]$_DFF_P_/QN to
          u_line_table.gen_old_update[0].count_at[2]$_DFFE_PP_/D; 806 of 28138 endpoints miss, by 7.356 ns in all

Against the figures before the return repair:

========  ==============================  ==============================
Revision  R3-E                            R6-E
========  ==============================  ==============================
ECO 1     -54.3 ps, 903, 11.41 ns         -108.7 ps, 884, 11.02 ns
ECO 2     -54.3 ps, 865, 9.66 ns          -43.4 ps, 806, 7.36 ns
========  ==============================  ==============================

ECO 2 meets all three. ECO 1's count and sum do, and its worst path, its
own into ``last_read_group``, does not: the register is loaded from the
whole choice in the loading cycle and clocked on a leaf of the free branch,
and it stays open. In both, hold (+3.1 ps at FF), clock slew (38.226 ps),
slew, port skew (``clk`` 40.71 and 40.09 ps), routing, DRC, LVS,
equivalence, frozen and IR drop pass. Own checks: scan shift, the X check,
SLVT share (ECO 1 19.3% of 81,090 cells, ECO 2 19.1% of 80,962) and idle
power (8.3% each) pass; clock skew fails as on the base (ECO 1 118.50,
449.82 and 37.19 ps; ECO 2 118.94, 447.61 and 38.34 ps). The views of both
revisions were built (``make eco1-views``, ``make eco2-views``).

Not done: the release run (``make signoff``) and CI on these commits.

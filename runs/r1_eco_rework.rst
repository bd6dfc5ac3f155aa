R1-E: the ECO revisions on R1 routed on the whole database, and ECO 1's timing
==============================================================================

Both ECO revisions were made again on run R1's final database (the base is
unchanged, runs/r1_routed_repair.rst), with two changes to how an ECO is
made and one to ECO 1's RTL patch. Their first sign-off runs on R1 had
failed routing, DRC and LVS on what the windowed route left against held
wiring, and ECO 1 had missed setup by 329.5 ps through its new logic.

Trial E: the whole database routed, the fill in place
-----------------------------------------------------

ECO 2's touched nets (55) were given guides by a global route of the whole
database, after which every other net took its own guides back, and the
detailed router ran on the whole database at 8 threads, with every base
wire and every fill cell in place. The first pass::

    Completing 10% with 0 violations.     elapsed 00:05:29, memory 15,985 MB
    Completing 30% with 340 violations.   elapsed 00:16:15, memory 31,793 MB
    Completing 60% with 583 violations.   elapsed 00:32:11, memory 33,157 MB
    Completing 100% with 870 violations.
    Number of violations = 933.           elapsed 00:52:56, peak 34,460 MB

Repair E5 and trial A had jumped from 0 to over a million violations at 30%
of their first pass; this route did not. Its second pass reached 20% in
12 minutes with the count unchanged and was stopped, to route with the fill
out, since the base was routed before its fill went in.

Trial F: the same with the fill out
-----------------------------------

The same route with every fill cell taken out before the detailed route
(to be put back after it) read the same counts at the same points of its
first pass (340 at 30%, 583 at 60%, 766 at 80%, 870 at 100%, 933 after
it, 48 minutes), so the fill was not their cause. Its second pass reached
10% in about 12 minutes with the count unchanged and was stopped.

The router's source (``FlexDR::main``) explains the time: when nets have
wires, its first three passes run in an incremental mode that routes only
nets without wires and rips up no net that has them, so markers on base
wires can be mended only from the fourth pass on; and every pass visits
every worker tile of the die, about 50 minutes at 8 threads here. Where
the first pass's markers lay was not read out, since the route writes its
report only at its end; the router's rule check had read markers on single
base nets of R1's own database (168 in ECO 2's window, 113 of them
end-of-line keep-outs on M2, each naming one net), where sign-off's routing
check passes, and markers of that kind would need the fourth pass. With at
least four passes, a revision's route on the whole database would take
over three hours at 8 threads and 34 GB, and two of them cannot run side
by side in this machine's 48 GB, so the revisions are routed in windows
again, as on R1 (eco/README.rst), with the known result that sign-off finds
violations against held wiring. A run of the detailed router's single
steps (``detailed_route -single_step_dr``, then one incremental step) was
started to time one step alone and stopped before it ended.

ECO 1: timing of the new logic
------------------------------

ECO 1's first sign-off on R1 missed setup by 329.5 ps from ``cmd_valid_q``
to ``cmd_addr[10]``, where the base's path reads -6.7 ps. The figures below
are the revision's own timing of its placed database before routing, on
sign-off's view at SS (derates, reconvergence removal) with placement
estimates of every net; on the base the same view reads ``cmd_addr[26]``
24 ps better than sign-off's extracted timing does (+17.1 ps against
-6.7 ps at ``cmd_addr[10]``).

================================================  ====================  =======================================
Step                                              Worst slack through   What it showed
                                                  the new cells (ps)
================================================  ====================  =======================================
the patch as placed (R1's ECO 1)                  -257.7                an OAI21x1 (the largest OAI21 that
                                                                        the flow may use) drove the select of
                                                                        24 entries with 224 ps of slew
repair_timing with buffering, base cells held     -205.1                it strung 14 BUFx2 in a row on one
                                                                        net, 320 ps of the path
repair_timing without buffering                   -206.1                sizing alone cannot drive 24 loads
patch with ``last_read_group``, late select,      -274.3 placed,        a new register drove 26 loads with
repair_timing sizing                              -134.6 repaired       381 ps of slew (nothing buffered it)
the same with buffers on new nets of more than    -74.4                 the rest of the path is base logic
8 loads                                                                 that repair may not touch
the same with SLVT flavours on the worst paths    +20.3 after           105 cells before legalization and 78
through the new logic, base cells included,       legalization          after, 177 of them base cells;
before and after legalization                                           legalization alone cost 44 ps
================================================  ====================  =======================================

The patch's first form compared each entry's bank group with the last read's
bank, which the command register's valid bit selects from ``cmd_addr`` and
``last_bank``, and put its new select level after that comparison. The new
form keeps the last read's bank group in a register of its own,
``last_read_group``, loaded with every read that enters the command
register, and lets the bank comparison's result, the latest signal, select
last between two sets that are ready before it. Both forms give the same
commands: ``make eco1-picker-proof`` proves by k-induction (depth 6, sby
with yices) that the picker of each form holds the same command, last bank
and first-read flag from reset on, and that ``last_read_group`` equals the
low bits of the last read's bank. ``make eco1-picker-proof-fault`` loads
``last_read_group`` on every load instead, and the proof then fails with a
counterexample at step 3.

Routes and checks (the scripts of commit c8bcc7b)
---------------------------------------------

Both revisions were applied again with the committed scripts and routed in
windows. The sites of removed cells are now filled: ECO 2 put 60 new fill
cells in the gaps (52 before), ECO 1 587 (473 before).

========  ===========================  ======================  ===============  ======================
Revision  Cells                        Route                   Check            New markers
========  ===========================  ======================  ===============  ======================
ECO 1     242 added (3 flops, 14       two routes (15 held     308 against 112  196: corner spacings
          fanout buffers), 0 moved,    nets released by the    in the base      on M2 to M5,
          95 removed; 177 base cells   first, which ended      (one window of   end-of-line rules, 8
          to SLVT                      with 16 violations),    7,890 um2)       shorts on M2, 5 of
                                       418 nets, 0 violations                   them held wires across
                                       after the second                         the 3 new flops
ECO 2     20 added (3 flops), 0        two routes (2 held      199 against 168  31, as on R1's first
          moved, 5 removed             nets released), 57                       run
                                       nets
========  ===========================  ======================  ===============  ======================

Both route targets fail on their markers, as they must. The final stages
(ORFS's ``do-finish do-gds`` in each revision's folder, the commands of
the ``eco1`` and ``eco2`` targets) were run by hand on the routes, and the
whole sign-off runs with ``--record``. ECO 1's route target was stopped
during its check, once its second route had written the database, and the
check was run by hand with the same commands, so that the final stage could
start beside it.

Sign-off of run R1-E
--------------------

Both whole sign-off runs (``signoff run signoff/gather_engine_ecoN.toml
-D base=... --record``, six and five jobs) end::

    SIGNOFF FAIL gather_engine_eco1 (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gather_engine_eco2 (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

=================================  ===================================  ===================================
Item                               ECO 1                                ECO 2
=================================  ===================================  ===================================
setup at SS                        -59.1 ps, the base's path            -59.1 ps, the base's path
                                   (``lb_read_slot[0]`` to              (942 endpoints, 11.66 ns)
                                   ``u_return_path.pair_slot3[15]``),
                                   992 endpoints, 13.39 ns (R1's first
                                   ECO 1: -329.5 ps, 997, 26.8 ns)
clock slew at TT                   60.055 ps at 1 pin, the base's                           60.054 ps at 1 pin, the base's
routing                            50, 112, 11 and 1 corner spacings on M2 to M5, 8 end-of-line rules on M2 and M4, 8 shorts on M2 (190)                         13, 11 and 1 corner spacings on M2
                                                                        to M4, 3 end-of-line keep-outs and
                                                                        3 shorts on M2 (31)
DRC                                16 and 25 corner-to-corner spacings on M2 and M3                             7 and 4 corner-to-corner spacings
                                                                        on M2 and M3
LVS                                3 shorts: ``net1002`` across         3 shorts: held wires across the 3
                                   ``last_read_group[0]``; ``_001945_`` new flops
                                   and ``net20547`` across
                                   ``last_bank_valid`` and
                                   ``last_read_group[1]``; and
                                   ``entry_older[557]``, ``net19329``
                                   and ``net21346`` joined. No n-well
                                   without a tap (R1's first ECO 1: 3)
record                             row written (``--record``)           row written (``--record``)
frozen, equivalence, bench,        pass (242 cells added or      pass (20)
coverage, mutants, gate            moved)
simulation, power, IR,
electrical, goals
=================================  ===================================  ===================================

ECO 1's setup miss through its new logic is gone: its worst path is the
base's, and its total is 1.91 ns more than the base's over 54 more
endpoints, some of them in the picker. The route's rule check had
predicted sign-off's routing result for ECO 2 to the marker on R1's first
run; here ECO 1's check read 196 new markers.

The project's own checks on ECO 1: scan shift passes (9 chains, 13,154
flops), X check passes, SLVT share 18.1% of 81,995 cells, clock skew
124.97 ps, 453.02 ps and 24.07 ps (R1: 123.46, 447.38, 24.58; two clock
leaf nets were among the held nets that the route released and routed
again), idle power 7.9% (2.583 of 32.700 mW). On ECO 2 they read as on R1's first ECO 2
run: scan shift passes (13,154 flops), X check passes, SLVT share 17.7% of
81,863 cells, clock skew 123.52 ps, 447.41 ps and 24.59 ps, idle power 7.9%
(2.572 of 32.594 mW).

What the ECO route needs next
-----------------------------

All but one of the shorts that LVS finds on the two revisions are held
wires across new flops, which the windowed router does not see; releasing, before the route,
every held net whose wires cross a new cell's outline on M1 and M2 would
route those nets with the rules applied. The corner spacings and end-of-line
rules against held wiring remain, and a route of the whole database, which
sees them, takes over three hours a revision here. Neither was tried.

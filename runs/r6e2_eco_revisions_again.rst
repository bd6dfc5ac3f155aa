Run R6-E2: both revisions made again on R6, ECO 1 with its own paths mended
==========================================================================

Run R6-E left ECO 1 open on its own path into ``last_read_group`` (-108.7 ps
at SS, runs/r6_return_repair_relaid.rst). Run R6-E2 makes both revisions
again on R6's final database (flow inputs of commit ``277e237``) with ECO 1's
patch of commit ``fcf4130``, the edit of the same commit and the hold stage
of commit ``aa33151``.

What R6-E's database showed
---------------------------

A session on R6-E's ECO 1 database with sign-off's parasitics (scratch
scripts, not kept) read more than the one path: every bit of ``cmd_addr``
missed, by 59.3 to 98.1 ps, where R6's base has -2.9 ps at ``cmd_addr[5]``
and ``cmd_tag`` meets timing. The worst paths start at ``cmd_valid_q``,
whose valid bit selects the last read's bank between ``cmd_addr`` and
``last_bank`` ahead of the bank comparison of all 24 entries, and run
through the comparison, the new choice logic and the base's oldest-entry
logic into the command register. ``last_read_group`` took the same path and
one gate more, on a leaf of the free branch that arrives about 55 ps before
the command register's.

The edit's own timing had read the same database far better: with
placement estimates of every net, ``cmd_addr[5]`` read -55.5 ps, and with
the base's extraction, in the same session, -98.1 ps, for the same cells and
places. The repair had therefore stopped short. A first edit of the new
patch below, with the old edit, read -70.6 ps through its new cells on
placement estimates and -87.0 ps with the base's extraction for the nets it
left, and on that view two BUFx2 of the base lay on the new paths: one drove
29 loads of ``cmd_valid`` (26 in the base; 95 ps of slew, 63 ps of delay),
one 13 loads of the choice set (135 ps of slew, 62 ps). The edit could only
change the flavour of base cells.

Changes
-------

* ECO 1 (``fcf4130``): ``last_read_bank`` holds the last read's whole bank in
  a register of its own, loaded with the command register behind its clock
  gate, with the bank of a read that enters it and otherwise with the bank
  that the valid bit selects; both comparisons read it, so neither waits for
  the valid bit. It has no reset: while no last read is known the choice
  reduces to the candidates and does not read it. ``last_read_group`` is
  gone. The picker proof (``make eco1-picker-proof``, k-induction against the
  rule's direct form) passes in 5 min 21 s, with the register equal to the
  selected bank whenever a last read is known, and refuses a register that
  loads the choice on every load (``make eco1-picker-proof-fault``).
  ``make eco1-bench`` and ``make eco12-bench`` pass all their runs, and the
  fault runs fail as they must.
* The edit (``fcf4130``): every net whose pins the edit leaves keeps the
  base's extracted parasitics (``6_final.spef``), and the combinational base
  cells on the worst paths through the new logic that miss the margin are
  freed for ``repair_timing`` to size up or re-flavour; a sized cell is
  legalized with the new ones, and its nets are routed again.
* The hold stage (``aa33151``): the first route of the new edit held by
  -7.5 ps at FF into ``last_read_bank[0..2]`` (see below), so each revision
  gets a hold stage after its route (``ecoN-hold``).

ECO 1
-----

The edit read::

    eco_apply: 5 endpoints rewired, 56 named nets driven anew, 302 cells added
    eco_apply: 249 cells removed
    eco_apply: 81291 nets with the base's extracted parasitics
    eco_apply: before repair: worst setup slack through the new cells -316.0 ps (slow corner, derated, placement estimates)
    eco_apply: 24 buffers on new nets of more than 8 loads
    eco_apply: after repair: worst setup slack through the new cells -152.1 ps (slow corner, derated, placement estimates)
    eco_apply: 245 base cells on paths through the new logic free to repair, 23 of them sized
    eco_apply: after repair of base cells: worst setup slack through the new cells -25.8 ps (slow corner, derated, placement estimates)
    eco_apply: after flavour changes: worst setup slack through the new cells 21.2 ps (slow corner, derated, placement estimates)
    eco_apply: 80670 cells locked; 315 new cells and 23 sized base cells legalized, 4.96 um at most from their targets; 14 sized base cells moved
    eco_apply: legalized, after flavour changes: worst setup slack through the new cells 3.3 ps (slow corner, derated, placement estimates)
    eco_apply: 74 base cells changed flavour, 23 were sized
    eco_apply: ABC proves the edited database at all 64 endpoints of the patch
    eco_apply: 315 cells added, 14 moved, 249 removed, 558 nets touched

The 23 sized base cells are 14 buffers (``place20092`` and ``place20093``
on ``cmd_valid`` to BUFx12f among them, ``place15001`` to BUFx10) and nine
OR3 and OR4 gates of the oldest-entry logic. The four new registers joined
a leaf behind the command register's gate (``clknet_3_4__leaf__066165_``).
The route ended with no violation in 18.4 minutes (378 held nets released).

Its first whole sign-off, on the database before the hold stage, ended
SIGNOFF FAIL: setup -46.4 ps (listed), and hold -7.5 ps at FF into
``last_read_bank[1]``, not listed. The short path runs from ``last_bank`` on
the free branch through the valid bit's select (NAND2, OA21) to the new
register's last gate, an AO21 whose other input brings the new bank on a
path with little setup slack, into a register whose clock arrives 59 ps
later. The hold stage put an HB2 ahead of the AO21's input from the select
in each of the three bits::

    eco_hold: routed  slow max -46.4  fast min -7.5  slow min 14.7
    eco_hold: u_read_picker.last_read_bank[0]$_DFF_P_/D -7.3 ps, 12.1 ps with HB2xp67_ASAP7_75t_R ahead of eco1_cell_522/A2 (setup there 667.7 ps)
    eco_hold: u_read_picker.last_read_bank[1]$_DFF_P_/D -7.5 ps, 12.0 ps with HB2xp67_ASAP7_75t_R ahead of eco1_cell_538/A2 (setup there 670.7 ps)
    eco_hold: u_read_picker.last_read_bank[2]$_DFF_P_/D -5.9 ps, 13.7 ps with HB2xp67_ASAP7_75t_R ahead of eco1_cell_540/A2 (setup there 668.3 ps)
    eco_hold: buffered  slow max -46.4  fast min 2.4  slow min 14.7

and routed them clean in 10.4 minutes (9 held nets released). The whole
sign-off (``make eco1-signoff``) then ended::

    SIGNOFF OPEN gather_engine_eco1 (not signed off): 28 passed; open: slack
          fail setup/func/SS: -0.046349 ns, u_line_table.head_lanes[9]$_DFF_P_/QN to
          u_line_table.line_blocked[2]$_SDFFCE_PN0P_/D; 891 of 28142 endpoints miss, by 8.683 ns in all

with hold +3.1 ps at FF, clock slew 38.226 ps, slew, port skew (``clk``
41.00 ps against 50), routing, DRC, LVS, equivalence, frozen (eco_cells
332 against 400) and IR drop passing. The worst path is the base's table
(``line_blocked[2]`` reads -43.2 ps on R6 itself). A session on the signed-off
database with sign-off's SS parasitics read ECO 1's own endpoints at
-34.8 ps (``cmd_addr[26]``), -27.3 ps (``last_read_bank[1]``) and -18.2 ps
(``cmd_tag[2]``).

ECO 2
-----

ECO 2's edit adds and removes as many cells as on R6-E (28 added, 8
removed, proved at 5 endpoints); its new cells read +466.4 ps of setup
slack, so no repair ran. Its route
again reported a pin without access point on the first attempt
(``u_line_table.cur_pairs_q[30]$_DFF_P_/D``) and routed clean on the second
(44 held nets, 10.5 min). Its hold stage found no endpoint short of 2 ps
(``fast min 2.0``). The whole sign-off ended::

    SIGNOFF OPEN gather_engine_eco2 (not signed off): 28 passed; open: slack
          fail setup/func/SS: -0.043355 ns, ret0_tag[5]$_DFF_P_/QN to
          u_line_table.gen_old_update[0].count_at[2]$_DFFE_PP_/D; 806 of 28138 endpoints miss, by 7.356 ns in all

with hold +3.1 ps at FF and port skew 40.09 ps.

Against the figures before the return repair
--------------------------------------------

========  ==============================  ==============================  ==============================
Revision  R3-E                            R6-E                            R6-E2
========  ==============================  ==============================  ==============================
ECO 1     -54.3 ps, 903, 11.41 ns         -108.7 ps, 884, 11.02 ns        -46.3 ps, 891, 8.68 ns
ECO 2     -54.3 ps, 865, 9.66 ns          -43.4 ps, 806, 7.36 ns          -43.4 ps, 806, 7.36 ns
========  ==============================  ==============================  ==============================

Both revisions meet all three figures. Own checks (``make ecoN-checks``):
scan shift, the X check, SLVT share (ECO 1 19.3% of 81,011 cells, ECO 2
19.1% of 80,962) and idle power (ECO 1 8.4%, ECO 2 8.3%) pass; clock skew
fails as on the base (ECO 1 118.07, 449.82 and 37.95 ps; ECO 2 118.94,
447.61 and 38.34 ps). The views of both revisions were built again (``make
eco1-views``, ``make eco2-views``).

CI (``.ci/run`` in a clean clone with an empty HOME) passed in 18 minutes on
commit ``aa33151``.

The base's hold stage run again
-------------------------------

``eco_route_whole.py`` is an input of the base's hold stage, which routes
its buffers with it, so the change of ``fcf4130`` made that stage stale. A
first ``make signoff`` started it and was stopped at once, after the stage
had deleted ``5_route.odb``; ``make hold`` then ran it in full. It chose the
same nine buffers as R6 and routed them clean (17 touched nets, 10 held nets
released, 12.1 min against R6's 16.1), but wrote a database whose bytes
differ from R6's; the two were not compared further. R6's database (kept by
the final stage as ``6_1_fill.odb``, a copy of ``5_route.odb``) was put back,
so the base's final stage and both revisions stay built from R6, and the
run's database was set aside.

The release run
---------------

``make signoff`` then ran the three sign-offs side by side: within four
minutes memory ran out (47 GB) and the kernel killed one sign-off tool (a
Python process of 6.5 GB), and the run was stopped. The target now builds
both revisions' databases one after the other, signs off the base alone and
then the two revisions side by side. Run again with that order
(``make signoff``, 15:15 to 16:45), it ended::

    SIGNOFF OPEN gather_engine (not signed off): 27 passed; open: slack
    SIGNOFF OPEN gather_engine_eco1 (not signed off): 28 passed; open: slack
    SIGNOFF OPEN gather_engine_eco2 (not signed off): 28 passed; open: slack

with the same setup and hold figures as the runs above (-43.357, -46.349
and -43.355 ps; hold +3.06, +3.12 ps at FF), and the base's own checks and
fault tests and its views done (every fault test refused its bad input). The
revisions' own checks and views, which had run on the same databases
earlier the same day, were stopped before their end to land the session, so
the release run is not complete.

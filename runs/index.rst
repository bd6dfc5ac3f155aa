Runs
====

Every run of the flow that decided something is listed below, newest last.
Slack is setup slack at the SS corner with 5% derates and 30 ps uncertainty,
with ideal clocks up to placement; TNS is in ns. From the clock tree on, the
flow of runs P5 to P9 repairs and reports with derates and reconvergence
removal off and a 30 ps setup margin in their place, so those figures are the
flow's and not sign-off's. Run P10 repairs setup with the derates and
without reconvergence removal and a 10 ps margin, and its tree stage reports
with both; from commit a73f51a on, setup is repaired on nominal timing with
each register's derate charge on its clock pin (trial T4). Runs P1 to P4 ended at placement, where the overflow column gives
the global placer's estimate of overflowed tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - P1
     - working tree of 01:05 (table being restructured)
     - detailed placement
     - -163.6
     - -61.5
     - not run
     - 1.37% of tiles (placer)
     - not run
     - 67,687 cells, 12,454 um2
     - p1_first_placement.rst
   * - P2
     - 2c5200c
     - detailed placement
     - -444.2
     - -77.7
     - not run
     - 1.16% of tiles (placer)
     - not run
     - 73,225 cells, 12,910 um2
     - p2_outline_corrected.rst
   * - P3
     - 5906f56
     - detailed placement
     - -105.3
     - -42.7
     - not run
     - 1.20% of tiles (placer)
     - not run
     - 68,105 cells, 12,484 um2
     - p3_table_restructured.rst
   * - P4
     - 42ce512 (CI copy, clean clone)
     - detailed placement
     - -178.7
     - -79.7
     - not run
     - 1.13% of tiles (placer)
     - not run
     - 67,813 cells, 12,461 um2
     - this table
   * - P5
     - 459af40 (depth 24, synchronized resets)
     - detailed routing, first repair iteration (23,750 violations at 60%); no GDS
     - -28.7 placed; -78.0 after the tree; -26.2 at global routing (flow timing, no derates)
     - -0.13 placed; -2.4 after the tree; -0.03 at global routing
     - -218 after the tree; +11.4 at global routing, 13,211 hold buffers
     - none at global routing (M2 43%)
     - 39,474 after the first pass
     - 85,559 cells at global routing, 14,605 um2 (51.6% with taps)
     - p5_first_full_pass.rst
   * - P6
     - abb2794 (RTL of P5)
     - detailed routing, first repair iteration (23,406 violations at 40%), stopped; no GDS
     - -39.9 placed (flow timing); -104.8 after the tree, derated
     - -0.04 placed; -8.9 after the tree
     - -106 at FF after the tree, derated, with 12,093 hold buffers
     - none at global routing (M2 50.9%)
     - 30,787 after the first pass (65 min)
     - 63,389 cells in synthesis; 14,493 um2 at global routing (51%)
     - p6_p8_tree_rework.rst
   * - T1
     - abb2794, reworked tree stage on P6's placement
     - clock tree
     - -108.6 after the tree, derated
     - -7.1 after the tree
     - -5.6 at FF after the tree, derated, with 2,712 hold buffers
     - not run
     - not run
     - as P6
     - p6_p8_tree_rework.rst
   * - P7
     - 2bb0064 (``idx_in`` ready fix)
     - detailed routing, 90% of the first pass (a diagnostic run), stopped
     - +20.1 placed (flow timing); -59.2 after the tree; -69.2 at global routing, derated
     - 0.0 placed; -16.4 after the tree; -22.4 at global routing
     - +2.9 at FF after the tree; -3.8 at global routing, derated, with 2,085 hold buffers
     - none at global routing (M2 49.5%)
     - 18,381 at 90% of the first pass, when the kernel stopped the run for memory
     - 68,201 cells without taps at global routing, 13,501 um2 (48%)
     - p6_p8_tree_rework.rst
   * - P8
     - 9c81a41 (deferral store, frozen RTL)
     - GDS, with detailed routing stopped after its first pass; whole sign-off run
     - +20.1 placed (flow timing); -56.1 after the tree; -60.9 at global routing, derated; -101.3 routed (sign-off, SS)
     - 0.0 placed; -3.3 after the tree; -21.9 at global routing; -24.2 routed (sign-off)
     - +3.0 at FF after the tree; -25.7 at FF at global routing, derated, with 1,238 hold buffers; -16.8 at FF routed (sign-off, 30 endpoints)
     - none at global routing (M2 51.5%)
     - 31,679 after the first pass (37.8 min at 14 threads alone, 51.5 min beside other runs)
     - 71,951 cells in synthesis; 77,646 without taps at global routing; 14,967 um2 (49%) routed
     - p6_p8_tree_rework.rst, p8_first_full_pass.rst
   * - P9
     - b63e629 (frozen RTL)
     - GDS, with a clean detailed route (0 violations); whole sign-off run (SIGNOFF FAIL: ir, slack, clocks, electrical open)
     - +20.1 placed (flow timing); -54.5 after the tree (flow timing); -73.6 routed, extracted, derated (flow's final report and sign-off)
     - 0.0 placed; -33.9 after the tree; -41.0 routed
     - +2.2 at FF after the tree, derated; +5.2 at SS and -9.3 at FF routed, derated (149 hold buffers added by the derated pass at global routing); sign-off the same, 36 endpoints at FF
     - none at global routing (M2 51.4%, M3 45.3%)
     - 33,048 after the first pass (40.0 min), then 5,957, 5,272, 232, 13 and 0 after five repair iterations, 3 h 16 min at 14 threads; 0 antenna violations
     - 15,005 um2 (49%) routed; 72,095 cells in synthesis (sign-off's count)
     - p8_first_full_pass.rst, p9_signoff_and_repair.rst
   * - T2
     - b63e629, clock gate branches balanced in the tree stage (commit 7363499), on P9's placement
     - clock tree
     - -148.4 before the tree's repair, -54.8 after (flow timing)
     - -69.6 before the tree's repair, -15.6 after
     - +4.8 at SS and -0.3 at FF after the tree, derated
     - not run
     - not run
     - as P9, with 94 delayed gate branches
     - p8_first_full_pass.rst
   * - T3
     - grid trial on P8's tree database, sign-off's IR settings of run P8
     - power grid only
     - not run
     - not run
     - not run
     - not run
     - not run
     - VSS 1.98%, VDD 2.06% with M7 every 10.8 um and M5 over the macros, against 5.51% and 4.12%
     - p9_signoff_and_repair.rst
   * - E1 to E5
     - repairs of P9's routed database (flow/route_eco.tcl, commits 35d1466 to 4ec1028)
     - E1 to E4 stopped (see the record); E5 in detailed routing
     - -74.5 routed with the new grid; -75.2 after balancing 57 gate branches (sign-off timing, extracted)
     - -40.26 routed; -31.00 after balancing
     - -18.2 at FF before hold repair, 519 hold buffers
     - not run
     - see the record
     - 2,178 cells resized
     - p9_signoff_and_repair.rst
   * - P10
     - f1cf699 (RTL of 2f7f8a2; new grid, balanced gate branches, derated setup repair)
     - detailed routing, third repair iteration running (32,110, 5,748 and 4,758 violations after the first pass and two iterations, 2 h 26 min at 14 threads)
     - -4.8 placed (flow timing); -64.3 after the tree (sign-off view, placement estimate); -23.6 at global routing (sign-off view)
     - 0.0 placed; -3.46 after the tree; -0.07 at global routing
     - +7.0 at FF after the tree, derated, with 2,513 hold buffers; 116 more at global routing
     - none at global routing (M2 52.7%, M3 47.6%)
     - 32,110 after the first pass, 4,758 after the second repair iteration
     - 15,133 um2 (50%) at global routing
     - p9_signoff_and_repair.rst
   * - T4
     - repair views on P10's tree database
     - timing only
     - -74.4 sign-off view; -75.1 with per-register charges; -74.4 without reconvergence removal
     - -12.00; -20.16; -64.28
     - not run
     - not run
     - not run
     - not run
     - p9_signoff_and_repair.rst
   * - T5 to T7
     - e366508's tree settings tried on P9's placement
     - clock tree only (SS, nominal, placement estimate)
     - not run
     - not run
     - not run
     - not run
     - not run
     - mean clock arrival 496.1 ps (stock) to 369.8 ps (T7c, taken); spread of branch means 45.9 to 11.3 ps
     - p11_clock_and_routing.rst
   * - T8
     - P9's global route routed again to map the first pass
     - detailed routing, first pass, stopped without a map
     - not run
     - not run
     - not run
     - as P9
     - 33,048 after the first pass, as P9
     - as P9
     - p11_clock_and_routing.rst
   * - P11
     - e366508 with one site of cell padding (c3570d8)
     - global-route repair, stopped at -102 to -113 ps on fine-gate enables; no detailed route
     - +3.7 placed (flow timing); -127.8 after the tree before repair, -26.7 after (derated view)
     - 0.0 placed; -2.70 after the tree
     - +22.6 at SS, +7.9 at FF after the tree, derated, with 3,563 hold buffers
     - not read
     - not run
     - 71,964 cells in synthesis; 14,480 um2 (48%) placed
     - p11_clock_and_routing.rst
   * - T9
     - fine gates cloned ahead of leaf buffers, on P11's placement
     - clock tree only; T9e and T9f stopped unfinished
     - worst fine-gate enable -74.2 (as P11) and -117.5 (cloned)
     - not read
     - not run
     - not run
     - not run
     - not read
     - p11_clock_and_routing.rst
   * - P12
     - 545a740 and 233a846 (table update registers kept on enable muxes)
     - GDS, with a clean detailed route (0 violations, 3 h 0 min at 14 threads); whole sign-off run (slack and electrical open, IR drop closed, clock audit unread)
     - -1.3 placed (flow timing); -27.8 after the tree, -74.6 at global routing (repair view); -63.0 routed (sign-off, SS)
     - -1.48 after the tree; -16.14 routed
     - +21.4 at SS, +6.8 at FF after the tree, with 1,836 hold buffers; 145 more at global routing; passes routed (sign-off)
     - none at global routing (M2 59.6%, M3 50.0%)
     - 30,392 after the first pass (39 min), then 4,950, 3,774, 163, 1 and 0
     - 72,898 cells in synthesis; 15,523 um2 (51%) at global routing
     - p12_base_route.rst
   * - T10
     - one shared tree with the root gates cloned at its leaves, on P12's placement
     - clock tree only
     - not read (enables unrepaired)
     - not read
     - not run
     - not run
     - not run
     - clk insertion 327.1 ps, per-path charge 142.2 ps, spread of branch means 52.4 ps (own check)
     - p12_base_route.rst
   * - R1
     - 910e6bc (P12's route; routed repair by threshold flavour)
     - final stage and whole sign-off
     - -59.1 (sign-off: -59.1, 938 endpoints)
     - -11.49
     - +26.8 at SS, +2.5 at FF; passes in sign-off
     - none (P12's route kept)
     - routing, DRC and LVS pass in sign-off (LVS of a first final failed on 9 M2 shapes missing from its GDS, fixed by flow/route_swap.py)
     - 81,848 cells, 15,538 um2; 264 cells changed flavour
     - r1_routed_repair.rst
   * - ECO 1 on R1
     - 910e6bc base, patches in eco/eco1
     - route target failed on its check (86 new markers); final stage by hand; whole sign-off: SIGNOFF FAIL (routing, DRC, LVS, setup, clock slew, record)
     - -329.5 (sign-off, 997 endpoints)
     - -26.8
     - passes in sign-off
     - none
     - routing (83 corner spacings, 2 shorts), DRC (21) and LVS (3 n-wells without tap, 1 short) fail
     - 139 cells added, 94 removed, 0 moved
     - r1_routed_repair.rst
   * - ECO 2 on R1
     - 910e6bc base, patches in eco/eco2
     - route target failed on its check (31 new markers); final stage by hand; whole sign-off: SIGNOFF FAIL (routing, DRC, LVS, setup, clock slew, record)
     - -59.1 (sign-off, 942 endpoints)
     - -11.66
     - passes in sign-off
     - none
     - DRC (11 corner-to-corner spacings) and LVS (3 shorts) fail; routing (31: 25 corner spacings, 3 end-of-line keep-outs, 3 shorts, run alone)
     - 20 cells added, 5 removed, 0 moved
     - r1_routed_repair.rst
   * - ECO 1 on R1, run R1-E
     - 910e6bc base, patches in eco/eco1 of c8bcc7b
     - route target failed on its check (196 new markers); final stage by hand; whole sign-off: SIGNOFF FAIL (routing, DRC, LVS; setup and clock slew open as the base's)
     - -59.1 (sign-off, the base's path, 992 endpoints)
     - -13.39
     - passes in sign-off
     - none
     - routing 190 (174 corner spacings, 8 end-of-line rules, 8 shorts), DRC 41 corner-to-corner spacings, LVS 3 shorts
     - 242 cells added, 95 removed, 0 moved; 177 base cells to SLVT
     - r1_eco_rework.rst
   * - ECO 2 on R1, run R1-E
     - 910e6bc base, patches in eco/eco2 of c8bcc7b
     - route target failed on its check (31 new markers); final stage by hand; whole sign-off: SIGNOFF FAIL (routing, DRC, LVS; setup and clock slew open as the base's)
     - -59.1 (sign-off, 942 endpoints)
     - -11.66
     - passes in sign-off
     - none
     - routing 31 (25 corner spacings, 3 end-of-line keep-outs, 3 shorts), DRC 11 corner-to-corner spacings, LVS 3 shorts
     - 20 cells added, 5 removed, 0 moved
     - r1_eco_rework.rst
   * - R2
     - 36f3c4a (flow inputs of 910e6bc), rebuilt from an empty build folder on a new machine
     - final stage and whole sign-off: SIGNOFF FAIL (setup open; clocks failed only on R1's pending row, removed)
     - -54.3 (sign-off: -54.3, 862 endpoints)
     - -9.65
     - +26.1 at SS, +2.4 at FF; passes in sign-off
     - none
     - routing, DRC and LVS pass in sign-off; detailed route 55 min at 14 threads
     - 81,848 cells; 264 cells changed flavour
     - r2_rebuild.rst
   * - R3
     - 36f3c4a (flow inputs of 910e6bc), rebuilt from an empty build folder on a slower machine
     - final stage and whole sign-off: SIGNOFF OPEN (setup open, 27 items pass)
     - -54.3 (sign-off: -54.3, 862 endpoints)
     - -9.65
     - +26.1 at SS, +2.4 at FF (final report)
     - none
     - routing, DRC and LVS pass in sign-off; detailed route 2 h 29 min at 14 threads (first pass 20,873)
     - 81,848 cells; 264 cells changed flavour
     - r3_rebuild.rst
   * - ECO 1 on R3, run R3-E
     - 36f3c4a base (run R3), patches in eco/eco1, route script of 4a6d388
     - route with no violation and no open (629 nets, 36 min); final; whole sign-off: SIGNOFF FAIL (port skew 50.37 ps at SS; setup open as the base's)
     - -54.3 (sign-off, the base's path, 903 endpoints)
     - -11.41
     - passes in sign-off (+2.5 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 242 cells added, 95 removed, 0 moved; 173 base cells to SLVT
     - r3e_eco_revisions.rst
   * - ECO 2 on R3, run R3-E
     - 36f3c4a base (run R3), patches in eco/eco2, route script of 4a6d388
     - route with no violation and no open (87 nets, 35 min); final; whole sign-off: SIGNOFF OPEN (setup, listed; 28 items pass)
     - -54.3 (sign-off, 865 endpoints)
     - -9.66
     - passes in sign-off (+2.4 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 20 cells added, 5 removed, 0 moved
     - r3e_eco_revisions.rst
   * - R4
     - c92d275 (return gating by ret0_known)
     - final report (not signed off)
     - -91.7 (final report)
     - -65.70
     - -2.1 at FF (final report)
     - none
     - detailed route: 0 violations
     - 72,239 cells in synthesis
     - r4_r5_line_table_repair.rst
   * - R5
     - 930f70f (return gating by ret0_live)
     - whole sign-off: SIGNOFF FAIL (clock slew, slew, routing; setup listed)
     - -68.4 (sign-off, 1,940 endpoints)
     - -47.5
     - passes in sign-off (+2.4 at FF)
     - none
     - DRC and LVS pass; one M3 corner-spacing marker in sign-off
     - 71,882 cells in synthesis, 79,629 placed
     - r4_r5_line_table_repair.rst

   * - ECO 1 on R5, run R5-E
     - 930f70f base (run R5), patches in eco/eco1
     - route with no violation and no open (411 nets touched, 16.9 min); final; whole sign-off: SIGNOFF FAIL (the base's clock slew and slew; setup listed)
     - -99.1 (sign-off, 2,001 endpoints; ECO 1's own path)
     - -48.14
     - passes in sign-off (+2.5 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 249 cells added, 73 removed, 0 moved; 182 base cells to SLVT
     - r5e_eco_revisions.rst
   * - ECO 2 on R5, run R5-E
     - 930f70f base (run R5), patches in eco/eco2
     - route with no violation and no open (57 nets touched, 11.8 min); final; whole sign-off: SIGNOFF FAIL (the base's clock slew and slew; setup listed)
     - -68.7 (sign-off, 1,943 endpoints)
     - -47.9
     - passes in sign-off (+2.6 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 23 cells added, 7 removed, 0 moved
     - r5e_eco_revisions.rst
   * - R6
     - 277e237 (stray test at the return port register, spread clock leaves cut, slew margin 20%, hold stage)
     - whole sign-off: SIGNOFF OPEN (setup listed)
     - -43.4 (sign-off, 800 endpoints)
     - -7.33
     - passes in sign-off (+3.1 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 71,756 cells in synthesis, 80,942 in the final database
     - r6_return_repair_relaid.rst
   * - ECO 1 on R6, run R6-E
     - 277e237 base (run R6), patches in eco/eco1
     - edit proved after the clone merge; route clean (16.5 min); whole sign-off: SIGNOFF OPEN (own setup listed)
     - -108.7 (sign-off, 884 endpoints)
     - -11.02
     - passes in sign-off (+3.1 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 246 cells added, 98 removed, 0 moved
     - r6_return_repair_relaid.rst
   * - ECO 2 on R6, run R6-E
     - 277e237 base (run R6), patches in eco/eco2
     - route clean on its second attempt (11.5 min); whole sign-off: SIGNOFF OPEN (setup listed)
     - -43.4 (sign-off, 806 endpoints)
     - -7.36
     - passes in sign-off (+3.1 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 28 cells added, 8 removed, 0 moved
     - r6_return_repair_relaid.rst
   * - ECO 1 on R6, run R6-E2
     - 277e237 base (run R6), patches in eco/eco1 (fcf4130; last_read_bank), edit of fcf4130, hold stage of aa33151
     - route clean (18.4 min); first sign-off SIGNOFF FAIL (hold -7.5 ps at FF into last_read_bank); hold stage 3 buffers, route clean (10.4 min); whole sign-off: SIGNOFF OPEN (setup listed)
     - -46.3 (sign-off, 891 endpoints)
     - -8.68
     - passes in sign-off (+3.1 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 318 cells added (3 hold buffers among them), 249 removed, 14 moved (sized base cells)
     - r6e2_eco_revisions_again.rst
   * - ECO 2 on R6, run R6-E2
     - 277e237 base (run R6), patches in eco/eco2, edit of fcf4130, hold stage of aa33151
     - route clean on its second attempt (10.5 min); hold stage: no endpoint short; whole sign-off: SIGNOFF OPEN (setup listed)
     - -43.4 (sign-off, 806 endpoints)
     - -7.36
     - passes in sign-off (+3.1 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 28 cells added, 8 removed, 0 moved
     - r6e2_eco_revisions_again.rst
   * - R7
     - 5f1f92e (routed repair balances the root clock branches by flavour; stages up to the detailed route are R6's)
     - whole sign-off: SIGNOFF OPEN (setup listed); own clock skew check: branch spread 13.57 ps passes; release run (``make signoff``) to its end
     - -43.6 (sign-off, 425 endpoints)
     - -3.85
     - passes in sign-off (+2.7 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 71,756 cells in synthesis, 80,937 in the final database
     - r7_clock_branches.rst
   * - ECO 1 on R7, run R7-E
     - 5f1f92e base (run R7), patches in eco/eco1, edit of fcf4130, hold stage of aa33151
     - route clean (22.8 min); hold stage 3 buffers, route clean (15.2 min); whole sign-off: SIGNOFF OPEN (setup listed)
     - -47.3 (sign-off, 593 endpoints)
     - -5.69
     - passes in sign-off (+2.2 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 318 cells added (3 hold buffers among them), 249 removed, 14 moved (sized base cells)
     - r7_clock_branches.rst
   * - ECO 2 on R7, run R7-E
     - 5f1f92e base (run R7), patches in eco/eco2, edit of fcf4130, hold stage of aa33151
     - route clean on its second attempt (13.8 min); hold stage: no endpoint short; whole sign-off: SIGNOFF OPEN (setup listed)
     - -43.5 (sign-off, 431 endpoints)
     - -3.85
     - passes in sign-off (+2.7 at FF)
     - none
     - routing, DRC and LVS pass in sign-off
     - 28 cells added, 8 removed, 0 moved
     - r7_clock_branches.rst

Run P4 is the placement that ``.ci/run`` made in a clean clone. It carries
the stray-return fix of commit 570f2ce on the RTL of run P3; the small
netlist change (67,813 cells) moved the worst path to
``u_line_table.wait_valid`` to ``line_blocked[4]`` at 1,120.6 ps, so the
placed slack of this structure varies between runs from -105 to -179 ps and
the table path is not yet robust.

Bench mutants. On commit ae36a98, ``signoff run --only mutants`` caught 30 of
30 mutants over all modules and 17 of 20 in control logic (8 min 24 s at four
threads), and coverage reached 751 of 751 lines and 333 of 333 branches.
On commit b63e629, the frozen RTL with the deferral store, the same run
caught 30 of 30 and 17 of 20 (448 s at six threads) with the same three
survivors, and coverage reached 822 of 822 lines and 352 of 352 branches. The
three survivors were analysed by reading the RTL, and the tool's proof ran
out of time on each, so they stand as survivors, not as proved equivalent:

* ``addr_gen`` ``active`` stuck at 1 only keeps the table's clock gate open.
  It changes no state that a port shows, only idle power.
* ``line_table`` ``old_old`` stuck at 1 copies the current pairs into the old
  pairs when the slot has not changed. With the deferral store (commit
  ``6f2ded5``) the extra conflicts that this makes are deferred instead of
  read again, so the lines and the read counts stay the same, and only the
  store's occupancy and the drain's cycles differ. No test was found that
  the specification allows to catch it.
* ``idx_in`` ``busy_q`` stuck at 0 in the young-finish branch shortens the
  busy pulse of a count-0 job by one ``clk`` cycle, which the start handshake
  still covers at every ``ctl_clk`` sample.

Stray with the tag of a held command. On commit ``3113bb9`` the stray-return
cases (run ``stray_return`` and the end of run ``review``) gained six cases in
which a stray carries the tag of the command that ``cmd_ready`` still holds.
The fault of a line's issued bit set whenever the line takes no new entry
had passed every earlier run; ``make table-bench-fault`` patches it into a
copy, and the stray-return run on sign-off's bench files fails with three
commands for two lines at A - 3 (the table check of ``make bench``, run by
hand on the same fault, failed first at A - 2). On commit ``603b588``, CI in
a clean clone (22 minutes) ran ``signoff run --only
lock,design,bench,coverage,mutants``: 16 of 16 bench items, 821 of 821 lines,
350 of 350 branches, 30 of 30 mutants and 17 of 20 in control logic, with the
three survivors above (387 s at six threads).

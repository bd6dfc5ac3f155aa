Runs R4 and R5: the base laid out again with the line table's return repair
===========================================================================

Finding F1 (doc/design_review.rst, section 6) changed ``line_table`` after
the freeze, so the base was laid out again with ``make final`` from an empty
build folder, at the pinned thread counts (eight, and fourteen for the
detailed route), on a machine faster than R3's. The flow settings are those
of runs R1 to R3; only the RTL and a comment in flow/floorplan.toml changed.

Run R4: the return gating by the in-flight test
-----------------------------------------------

Run R4 took the flow inputs of commit ``c92d275``, in which the entry close
and the merge refusal are gated by ``ret0_known``. Synthesis gave 72,239
cells. The detailed route converged in six iterations (28,184, 4,899,
3,588, 101, 3 and 0 violations) in 1 h 2 min; the whole flow took about
2 h 10 min (tree 22 min, global route 19 min). The routed repair changed 232
cells' flavour, and the final report read::

    final_timing: slow max   worst    -91.7 ps  total   -65695.1 ps
    final_timing: slow min   worst      6.4 ps  total        0.0 ps
    final_timing: fast max   worst    220.7 ps  total        0.0 ps
    final_timing: fast min   worst     -2.1 ps  total       -2.1 ps

against R3's -54.3 ps and -9.65 ns, with a hold miss of 2.1 ps at FF. The
worst path starts at ``ret0_tag[2]``, a return port register on the late
gate branch (clock at 393.9 ps), and runs through the tag compare of
``refused`` and twelve further stages of the lane logic to
``u_line_table.line_blocked[3]``. The 128-way in-flight lookup of
``ret0_known`` had put the return's tag at the head of the table's deepest
logic. R4 was not signed off.

Run R5: the return gating without the lookup
--------------------------------------------

Commit ``930f70f`` gates both terms by ``ret0_live`` (valid, and not the tag
accepted at the last edge). An open, issued entry or line with the return's
tag always has that tag in flight, so the result is the same, and the table
check of ``make bench`` (``tb/table_check.sv``) fails any run in which a
close or a refusal acts on a return that is not in flight. In a scratch copy
with the earlier, ungated terms it failed the review and stray_return runs.

Run R5 took the flow inputs of commit ``930f70f``. Synthesis gave 71,894
cells. The whole flow took about 2 h (R4: about 2 h 10 min), and the
detailed route converged in five iterations in 56 minutes (R4: 1 h 2 min),
through these counts:

==========  =========  =========
Iteration   R5         R4
==========  =========  =========
0           28,389     28,184
1           5,112      4,899
2           3,664      3,588
3           3          101
4           0          3
5                      0
==========  =========  =========

The routed repair changed 218 cells' flavour (212 to SLVT for setup) and
took setup from -76.5 ps (67.2 ns in all) to::

    final_timing: slow max   worst    -68.4 ps  total   -47519.0 ps
    final_timing: slow min   worst     17.3 ps  total        0.0 ps
    final_timing: fast max   worst    156.3 ps  total        0.0 ps
    final_timing: fast min   worst      2.4 ps  total        0.0 ps

The worst path still starts at the return's tag register, ``ret0_tag[3]``
(clock at 406.2 ps through the return port's gate ``_124927_``), and runs
through the tag compare (XOR2, OR4, OA31) and 21 further stages to the
enable of a fine clock gate in the table, whose clock reaches the gate
through ``u_cg_table`` about 217.5 ps after its source edge, against the
launch register's 406.2 ps. The two branches part below ``clkbuf_1_1_0_clk``,
so the path carries the whole difference of their depths. Against R3
(-54.3 ps, 9.65 ns), the return's compare now sits on the worst path; the
lookup that R4 put there is gone, and the remaining gap lies in the tree
between the return and table branches, which this run did not change.

Sign-off of R5
--------------

``signoff run signoff/gather_engine.toml -j 8 --record`` (``make
signoff-run``), started at 23:52 UTC beside the project's own checks and the
views, took 37 minutes and ended::

    SIGNOFF FAIL gather_engine (not signed off): 24 passed; failed: routing, clocks, electrical; open: slack
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 5 pins over; worst lb_write_data[490]$_DFF_P_/SE 0.3217 ns (at most 0.32)
          fail slew/func/FF: 11 pins over; worst lb_write_data[490]$_DFF_P_/SE 0.3346 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.068397 ns (at least 0), ret0_tag[3]$_DFF_P_/QN to _124955_/ENA;
          1940 of 28146 endpoints miss, by 47.5 ns in all
    FAIL  routing      5 of 6 items passed
          fail rules/Corner_Spacing/M3: 1 ... net19268 and u_line_buffer.g_ram[4].u_ram.read_data[22]
          at 192.771 140.337 um
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 86.904 ps (at most 60), ret0_tag[2]$_DFF_P_/CLK; 10 of 13155 pins over

(the same slew items fail in shift mode and at TT). Hold (+2.4 ps at FF),
port skew (``clk`` 37.16 ps, ``ctl_clk`` 8.70 ps), static IR drop (VDD
1.90%, VSS 1.71%), DRC, LVS, equivalence, gate simulation, the bench,
coverage (826 of 826 lines, 352 of 352 branches) and the mutants (30 of 30,
17 of 20 in control) pass.

The three failures are new against R3, which passed them; each lies on a few
nets of a layout that the same flow made differently:

* Clock slew: the clock leaf ``clknet_leaf_21__066264_`` of the return
  port's gate, which the flow's routed repair read at 96.6 ps at SS and took
  to SLVT. A query of the final database shows the cause: the leaf's
  BUFx16f drives only four registers (``ret0_tag`` bits of the return port
  on the south edge), but they lie from x = 70 um to x = 213 um, so the
  slew is set by about 140 um of wire. The tree builder clustered sinks that
  far apart into one leaf.
* Slew: the scan enable net ``net19176``, one SLVT BUFx10 (``place19225``)
  driving 61 SE pins of ``lb_write_data`` flops about 28 um east of it.
* Routing: one M3 corner-spacing marker that the flow's detailed route, which
  ended with no violation, does not report.

The flow's routed repair changes threshold flavour only, and both slew
drivers are already SLVT, so each fix needs a larger driver or a split net
and a new route of a few nets on the routed database. No such stage exists
yet; the three items are listed in signoff/pending with their figures after
the run, and the run was not repeated with the rows.

Own checks and views
--------------------

``make -k checks checks-fault`` on R5's final database: scan shift (9
chains, 13,151 flops), the X check, utilization (45.9% at the floorplan),
SLVT share (17.5% of 79,629 cells) and idle power (7.5%, 2.458 of 32.873 mW)
pass; clock skew fails (108.42 ps of per-path charge against 57, insertion
434.20 ps against 440, branch spread 20.32 ps against 15), and the merge
reach of two interleaved streams of 512 indices misses (56 reads against
32), both listed. Every fault test refused its bad input. ``make views``
wrote the base's views.

Not done
--------

ECO 1 and ECO 2 were not made again on R5, and ``make signoff`` as a whole
was not run. CI was not run on the commits of this record.

# Dromedary-GE gather engine

Dromedary-GE is the indexed gather engine of an HBM3E base die, one per
channel. Software writes a base address and an index count over a 32-bit
AXI4-Lite port, then streams 32-bit indices eight per beat. The engine reads
the element at base + 4 x index from its channel and returns the elements in
index order as 64-byte lines of 16. An open-line table of 24 entries merges
indices that fall in recently requested lines, a bank-aware picker issues the
reads out of order, and the returns are reassembled through a 16 x 16 element
crossbar into eight reassembly macros and leave in order. Elements that a
read has for a lane pair in a second output line wait in a deferral store of
64 elements until their macro is free, and the last one that a line needs
leaves the store with the line itself. The block is one
flat level, `gather_engine`, in ASAP7 at 1.0 GHz with twelve SRAM macros.

![Routing of run R5](runs/r5_routed.png)

*Run R5's detailed route, the base (flow inputs of commit `930f70f`), the
flow's final routing picture. The pale blocks on the east edge are the
line buffer's register files; the pins of the index and line streams are on
the north edge, the read port's on the south edge and control on the west
edge.*

## Status

**RTL freeze.** The RTL was frozen at commit `b63e629`, with the deferral
store that answers review finding S2. Three changes have been made since,
each for a finding: commit `2f7f8a2` sets the diagonal of `addr_gen`'s
lane-match bits instead of reading it from registers that have no reset (the
`rtl` check of run P8), commit `bd01807` makes the base picker spread its
reads by bank (the oldest pending entry whose bank differs from that of the
last read issued or held, else the oldest), so that the bank-group rule stays
ECO 1's (review finding P1), and commits `705acc5` and `930f70f` keep a
return dropped at the edge that accepts its tag's command from closing the
entry of its line or refusing merges onto it, so that the line is read once
(finding F1, doc/design_review.rst, section 6). `line_table` is common to the
base and both revisions. The outline, a 217.728 x 146.880 um die with a
213.408 x 142.560 um core, is held in flow/floorplan.toml, so that no later
netlist moves it (doc/spec.rst, section 14.7). The planned size is about
72,000 cells (71,964 in flat synthesis of run P11), of which the deferral
store is 8,534 (doc/spec.rst, section 1).

**The base: run R5, not signed off.** Run R5 is `make final` from an empty
build folder on the flow inputs of commit `930f70f`, the first layout with
finding F1's repair (runs/r4_r5_line_table_repair.rst). Synthesis gave
71,894 cells; the detailed route converged in five iterations in 56 minutes
at 14 threads, and the whole flow took about 2 h 10 min on this machine. The
routed repair changed 218 cells' flavour, and the final report reads
-68.4 ps of setup at SS (47.5 ns in all) and +2.4 ps of hold at FF. The
worst path runs from the return port's tag register `ret0_tag[3]`, on the
late return-port gate branch (clock at 406 ps), through the tag compare of
the entry close and merge refusal to a fine gate's enable in the table,
whose clock arrives about 160 ps earlier: a path between root-gate branches
that share no tree below the root, as in the tree structures below. R5's whole `signoff run` ends **SIGNOFF FAIL** before the rows added after it: 24 items pass (equivalence, LVS, DRC, static IR drop, power, hold, port skew, the bench, coverage, the mutants and gate simulation among them), setup is open on its listed row (-68.4 ps, 1,940 of 28,146 endpoints, 47.5 ns in all), and three items fail that R3 passed: clock slew at TT (86.9 ps against 60 at `ret0_tag[2]`, 10 of 13,155 clock pins, on a leaf of the return port's gate whose four registers lie 140 um apart), slew (321.7 ps against 320 at SS and 334.6 ps at FF on the scan enable pins of `lb_write_data` flops, one SLVT BUFx10 driving 61 of them) and routing (one M3 corner-spacing marker beside the line buffer's macros that the flow's detailed route does not report). Each is listed in signoff/pending with its figure since the run; each needs a new route of a few nets on the routed database, which no stage of the flow does yet (its routed repair changes threshold flavour only). The project's own checks on R5 pass but for clock skew (108.42 ps of per-path clock charge against 57 and branch spread 20.32 ps against 15; insertion 434.20 ps now meets 440) and the merge reach of two interleaved streams (listed), and the views were built (`make views`).
The final database is
build/flow/results/asap7/gather_engine/base/6_final.odb, rebuilt by
`make final`.

Run R4, on the first form of the repair (commit `c92d275`, the close and
refusal gated by the full in-flight test), read -91.7 ps and 65.7 ns in all
at SS and -2.1 ps of hold at FF in its final report: the 128-way in-flight
lookup of the return's tag had come onto the table's critical path. It was
not signed off. Run R3, the base before the repair (flow inputs of commit
`36f3c4a`), read -54.3 ps at SS with 862 endpoints and 9.65 ns in all in its
whole `signoff run` (SIGNOFF OPEN, setup listed; runs/r3_rebuild.rst).

Three tree structures have been measured (P9's, P11 and P12's, and trial
T10's with one shared tree and the root gates cloned at its leaves), and
none meets section 14.1's clock share; setup follows from the tree, since the
worst paths run between root-gate branches that share no tree below the root
(runs/p12_base_route.rst). The first pass of the detailed route still leaves
most of its markers as M2 end-of-line keep-outs at the complex cells with
five and six inputs on adjacent M1 tracks (AO221x1 above all); padding those
masters was prepared and not run.

**The ECO revisions, not signed off.** ECO 1 (bank-group rule) is made on
R5's final database, routed and signed off there (run R5-E,
runs/r5e_eco_revisions.rst): it adds 249 cells (three flops and 24 fanout
buffers among them), removes 73 and changes 182 base cells to SLVT, proved
against its patched RTL by ABC with no base cell moved and no clock cell
added, moved or resized, and its route (eco/README.rst) ends with no
violation and no net without wires in 16.9 minutes. Its whole `signoff run`
ends SIGNOFF FAIL on the base's clock slew and slew misses, on nets that it
leaves as they are (listed for the revision after the run); routing, DRC,
LVS, equivalence, frozen, hold and port skew (38.43 ps, so R3-E's port skew
miss does not return) pass. Its setup miss is its own: -99.1 ps from a table
entry's line register through the bank-group choice to
`u_read_picker.last_read_group[0]`, 2,001 endpoints and 48.14 ns in all
against the base's 1,940 and 47.52 ns, because the revision computes the
loaded read's group from the whole choice in the loading cycle. It is listed
with that cause and not yet mended.

ECO 2 (sticky poison status) is made on R5 in the same way (run R5-E): it
adds 23 cells (three flops) and removes 7, proved by ABC, and its route ends
clean in 11.8 minutes. Its whole `signoff run` ends SIGNOFF FAIL on the
base's clock slew and slew misses only (listed for the revision after the
run), with setup open on the base's worst path (-68.7 ps, 1,943 endpoints,
47.9 ns). The base's corner-spacing marker is gone in both revisions, whose
detailed route runs over the whole database, although neither of its nets
is touched. Both patched RTLs pass their benches (`make benches`). The
revisions' hand-off views were not built on R5.

**Release 1.0 is not declared.** The base and both revisions end SIGNOFF
FAIL on items listed in signoff/pending after the runs. `make signoff` as a whole, the release run, has not been run.

The table gives R5's figures from its whole `signoff run` and the project's
own checks on its final database (flow inputs of commit `930f70f`), and each
revision's from its own in run R5-E on that database. Sign-off records are in runs/signoff.csv.

| Target (the specification's) | Limit | Base, run R5 | ECO 1 on R5 (run R5-E) | ECO 2 on R5 (run R5-E) |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, WNS >= 0 | -68.4 ps in `func` (`ret0_tag[3]` to the enable of table clock gate `_124955_`), 1,940 of 28,146 endpoints, 47.5 ns in all (sign-off; R3 -54.3 ps, 862 endpoints, 9.65 ns) | -99.1 ps, ECO 1's own (`entry_line[196]` to `u_read_picker.last_read_group[0]`), 2,001 of 28,152 endpoints, 48.14 ns in all (sign-off) | -68.7 ps, the base's worst path; 1,943 of 28,152 endpoints, 47.9 ns in all (sign-off) |
| Hold at SS and FF, 8 ps | WNS >= 0 | passes at every corner and mode (sign-off, +2.4 ps at FF, +17.3 ps at SS) | passes, +2.5 ps at FF (sign-off) | passes, +2.6 ps at FF (sign-off) |
| Clock charge of flop-to-flop paths, insertion, spread of branch means (section 14.1) | 57 ps, 440 ps, 15 ps | 108.42 ps, 434.20 ps (meets), 20.32 ps (own check, extracted) | 114.25 ps, 440.79 ps, 20.41 ps (own check) | 108.54 ps, 434.47 ps, 20.33 ps (own check) |
| Port register skew | 50 ps from the mean | passes in sign-off: `clk` 37.16 ps (`cmd_addr[27]`) against 50, `ctl_clk` 8.70 ps against 100 | passes in sign-off: `clk` 38.43 ps (`cmd_addr[27]`), `ctl_clk` 8.70 ps | passes in sign-off: `clk` 37.38 ps, `ctl_clk` 8.78 ps |
| Clock slew at register clock pins, TT | 60 ps | **fails** in sign-off: 86.904 ps at `ret0_tag[2]`, 10 of 13,155 pins over (listed) | **fails** in sign-off: 86.905 ps at `ret0_tag[2]`, the base's leaf (listed) | **fails** in sign-off: 86.905 ps, the base's leaf (listed) |
| Slew at every pin | 320 ps | **fails** in sign-off: 321.7 ps at SS, 334.6 ps at FF at `lb_write_data[490]/SE`, 4 to 11 pins over by corner (listed) | **fails** in sign-off: the base's scan enable net, 321.7 ps at SS, 334.6 ps at FF (listed) | **fails** in sign-off: the base's scan enable net (listed) |
| Dense stream, cycles per line | <= 2.0 | bench passes in sign-off (16 of 16 items; 1.9909) | bench passes in sign-off (1.9909) | bench passes in sign-off (1.9909) |
| Scattered stream, reads per cycle | >= 1.0 | bench passes in sign-off | bench passes in sign-off (with the bank-group rule) | bench passes in sign-off |
| Merge reach: one read per line for up to 16 hits | 16 reads for the transpose case | 16 for the transpose case; two interleaved streams of 512 indices 56 against 32, listed (own check, `model/merge_reach.py`) | as the base (ECO 1 leaves the table) | as the base |
| Standard cells | about 72,000 planned (ceiling 104,000) | 71,882 in synthesis (sign-off's count); 79,629 in the final database | 249 added (3 flops, 24 fanout buffers), 0 moved, 73 removed; 182 base cells to SLVT; 79,805 in the database | 23 added (3 flops), 0 moved, 7 removed; 79,645 in the database |
| Outline | 1.5:1, 46% starting utilization | 217.728 x 146.880 um die; 45.9% at the floorplan (own check) | held (sign-off `frozen`: clock tree, ports, pins, pin order and outline unchanged) | held (same) |
| Routing layers, routing, DRC, LVS | M1 to M7, M8 and M9 for power | M2 to M7 for signals; DRC and LVS pass in sign-off; routing **fails** on one M3 corner-spacing marker (listed) | pass in sign-off (0 opens of 80,630 nets, 0 violations) | pass in sign-off (0 opens of 80,470 nets, 0 violations) |
| SLVT share of cells | <= 25% | 17.5% of 79,629 cells (own check) | 17.9% of 79,805 cells (own check) | 17.5% of 79,645 cells (own check) |
| Static IR drop per rail | <= 3% | passes in sign-off: VDD 1.90% (13.3 mV), VSS 1.71% (12.0 mV) | passes in sign-off: VDD 1.90%, VSS 1.71% | passes in sign-off: VDD 1.90%, VSS 1.71% |
| Idle power / workload power | <= 15% | 7.5% (2.458 of 32.873 mW, standard cells, typical corner, extracted) (own check) | 7.5% (2.472 of 32.994 mW) (own check) | 7.5% (2.461 of 32.876 mW) (own check) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (clock slew, slew, routing, listed after the run; setup listed) | SIGNOFF FAIL (the base's clock slew and slew, listed after the run; setup listed) | SIGNOFF FAIL (the base's clock slew and slew, listed after the run; setup listed) |
| Return to reassembly write | 5 cycles | 5 cycles by construction (doc/spec.rst, section 8) | same (the patch leaves the data path) | same (the poison status is taken beside the data path) |

What is closed: the RTL of every unit at full size, with the review findings
of the plan, the later reviews, the picker finding and finding F1 covered by
the bench; the reference model and the self-checking bench (13 runs in `make
bench`, the picker and stray-return runs among them; sign-off runs 12 of
them, with the stray-return cases at the end of the review run, and in R5's
sign-off run covered every one of 826 lines and 352 branches and caught 30
of 30 and 17 of 20 mutants); the Murphi models (`make model`, which do not
cover the deferral store); the constraints of both modes; the flow from
synthesis to GDS, with placement repair, scan swap, nine chains reordered by
clock leaf after the tree, the register files clocked ahead of the flops,
`ctl_clk` balanced to `clk`, hold repaired with and without derates, and the
routed repair by threshold flavour; the hand-off views of the base (R5) and
of both revisions on R3 (R3-E); the project's own checks with their fault tests;
the RTL, bench and reference-model patches of both ECOs in eco/, whose
benches pass all 13 runs each with the line table's repair (`make benches`,
which CI runs); hold, port skew, DRC, LVS, equivalence and static IR drop of
the base (R5), and the same of both revisions on it with their routing
(R5-E); and the ECO route (no violation and no open on both revisions in
R3-E and R5-E).

What is open: on the base (R5), setup (-68.4 ps, which the tree limits),
clock slew on one leaf, the slew of one scan enable net and one routing
marker, each needing a new route of a few nets on the routed database; the
clock tree, whose per-path charge and branch spread fail the project's clock
skew check on every structure tried; ECO 1's own setup miss on R5 (-99.1 ps
through its bank-group choice); the revisions' views on R5; the release run (`make signoff`); the merge
reach of long interleaved streams, after two attempts (a lane-pair rule, then
the 64-element deferral store; best figure 56 reads against 32); the Murphi
model of the deferral store; and release 1.0. signoff/pending lists each
sign-off miss with its figure.

CI (`bash .ci/run` in a clean clone of commit `265bf2d`, empty HOME, with
`make benches` among its targets) passed in 19 minutes on this machine, while
ECO 1's edit ran beside it; the commits since change records, documents and
pending rows of checks that CI does not run.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
for `make model` the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global placement, then `--early` on the globally placed database and the floorplan check and scan shift on it with their fault tests, ECO 1's picker proof, and `make benches` |
| `make bench` | builds the testbench with Verilator and runs all its runs, with the picker check (`tb/picker_check.sv`) bound into `read_picker`, which sign-off's bench item leaves out |
| `make benches` | `make bench`, the benches of ECO 1, ECO 2 and both together (`make eco1-bench`, `eco2-bench`, `eco12-bench`), and the fault runs `make eco1-bench-fault` and `eco2-bench-fault`, which must see the bench refuse the base picker and a poison status without its hold; run by `make ci` and `make signoff` |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `final` | flow stages in build/flow; `place-global` stops after global placement and scan stitching. A stage is redone when its own settings in flow/config.mk, the files they name or the result of the stage before it change, and `STAMP_DRY_RUN=1` tells which stages would run and why |
| `make eco` | the routed repair of the base (flow/route_eco.tcl), by threshold flavour alone so that no wire changes: the drivers of pins near the slew limit, the buffer of a clock leaf near the clock slew limit, setup by the script's flavour swaps, and hold by undoing swaps; `make final` runs it after `route` |
| `make hold` | hold buffers on the routed base after `eco`: flow/route_hold.tcl chooses a buffer ahead of every endpoint short of 2 ps at FF or SS on the extracted database, flow/route_hold.py places them with every other cell locked, and the revisions' route (eco/eco_route_whole.py) routes their nets in the whole database; `make final` runs it |
| `make eco1`, `make eco2` | each functional ECO on the base's final database, in build/eco1 or build/eco2: patched copy, its own synthesis, a patch proved by ABC, placement with the new logic's timing repaired, a global route of the touched nets with every other net's guides kept and a detailed route of the whole database with the fill out, and GDS (eco/README.rst) |
| `make eco1-picker-proof`, `make eco1-picker-proof-fault` | k-induction (sby) that ECO 1's picker gives the same commands as the rule's direct form, and the same proof on a mutated picker, which must fail |
| `make eco1-signoff`, `make eco1-checks`, `make eco1-views` (and for `eco2`) | the whole `signoff` run of a revision, the project's own checks on its database, and its hand-off views in build/views/eco1 |
| `make floorplan-check`, `make early` | the floorplan and scan targets, and `signoff run --early`, on the placed database; `PLACED_STAGE=3_3_place_gp` takes the globally placed one, as CI does |
| `make checks`, `make checks-fault` | the project's own checks on the final database, and their fault tests |
| `make views` | the hand-off views of the final database in build/views, listed below; `VIEW_STAGE=3_place` tries them on an earlier database |
| `make signoff` | everything from a clean checkout to GDS, `make benches`, then the whole `signoff` run, the own checks with their fault tests and the views of the base, side by side with ECO 1's and ECO 2's revision, sign-off run, checks and views (hours) |

build/ may be a link to a folder elsewhere; every result in it is rebuilt from
the committed files.

## Hand-off views

`make views` writes the views of the final database to build/views, and
`make eco1-views` and `make eco2-views` those of each revision to
build/views/eco1 and build/views/eco2. An earlier stage has no GDS or SPEF
view, and its timing models use the placement estimate. The files are listed
below.

| File | Contents | Written by |
|---|---|---|
| `gather_engine.gds` | layout | the flow's final stage |
| `gather_engine.lef` | abstract, every occupied layer blocked | `write_abstract_lef -bloat_occupied_layers` |
| `gather_engine.v` | netlist without supply pins or physical-only cells, as the project's own checks simulate it | `write_verilog -remove_cells` |
| `gather_engine_pg.v` | netlist with supply pins and every placed cell | `write_verilog -include_pwr_gnd` |
| `gather_engine_slow.lib`, `gather_engine_fast.lib` | timing model of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) | `write_timing_model`, one session for each corner |
| `gather_engine_slow.spef`, `gather_engine_fast.spef` | extracted parasitics | the final report's extraction (slow) and a second one with the same rules (fast) |
| `gather_engine_func.sdc`, `gather_engine_shift.sdc` | constraints of each mode, flat | `write_sdc` after reading constraints/func.sdc or shift.sdc |

The timing models are nominal, because `write_timing_model` leaves the
derates out. The top applies the 5% OCV derate to them, and the register
files' further 5% is not carried into the models. The models are
written without the ports' driving cells and loads, and with zero source
latency. The
SDC files need none of the project's scripts, since each port budget is
written as a delay from the reference pin that the constraints chose. The
kit has a single RC model, so the two SPEF files hold the same parasitics.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: units, pipelines, merge rules, memories, clocks, floorplan, budgets |
| doc/interface.rst | ports and registers, fully enough to verify from |
| doc/design_review.rst | the review findings of the plan and the test or run that covers each |
| runs/index.rst | the table of runs and a record of each run that decided something |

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

![Routing of run R2](runs/r2_routed.png)

*Run R2's clean detailed route, the base (flow inputs of commit `36f3c4a`),
the flow's final routing picture. The pale blocks on the east edge are the
line buffer's register files; the pins of the index and line streams are on
the north edge, the read port's on the south edge and control on the west
edge.*

## Status

**RTL freeze.** The RTL was frozen at commit `b63e629`, with the deferral
store that answers review finding S2. Two changes have been made since, each
for a finding: commit `2f7f8a2` sets the diagonal of `addr_gen`'s lane-match
bits instead of reading it from registers that have no reset (the `rtl` check
of run P8), and commit `bd01807` makes the base picker spread its reads by
bank (the oldest pending entry whose bank differs from that of the last read
issued or held, else the oldest), so that the bank-group rule stays ECO 1's
(review finding P1). The outline, a 217.728 x 146.880 um die with a
213.408 x 142.560 um core, is held in flow/floorplan.toml, so that no later
netlist moves it (doc/spec.rst, section 14.7). The planned size is about
72,000 cells (71,964 in flat synthesis of run P11), of which the deferral
store is 8,534 (doc/spec.rst, section 1).

**The base: run R3, not signed off.** Run R3 is `make final` from an empty
build folder on the flow inputs of commit `36f3c4a` (unchanged since run R1's
commit `910e6bc`), made again on a new machine after run R2's build cache was
lost with the old one (runs/r3_rebuild.rst). Its final report, routed repair
(264 cells changed flavour) and whole `signoff run` give R2's figures, so the
table's base column is R3's and R2's alike; its detailed route converged
through other counts (first pass 20,873 violations against R2's 30,283), and
which stage differs was not found. This machine ran the flow about 2.7 times
slower per core: 4 h 40 min in all, the detailed route 2 h 29 min at 14
threads (R2: about two hours and 55 minutes). R3's whole `signoff run` ends
SIGNOFF OPEN (not signed off): 27 items pass and only setup is open, at SS
(-54.3 ps, 862 endpoints, 9.65 ns in all), listed in signoff/pending. Hold,
clock slew (59.299 ps against 60 at TT in R2), port skew, slew, static IR
drop, routing, DRC, LVS, equivalence, power, the bench, coverage, the
mutants and gate simulation pass; the figures that it records are R2's to
the digit. The project's own
checks on R3 pass but for clock skew (124.05 ps of per-path clock charge
against 57, insertion 448.06 ps against 440, branch spread 24.70 ps against
15) and the merge reach of two interleaved streams (listed). The final
database is build/flow/results/asap7/gather_engine/base/6_final.odb, rebuilt
by `make final`.

Three tree structures have been measured (P9's, P11 and P12's, and trial
T10's with one shared tree and the root gates cloned at its leaves), and
none meets section 14.1's clock share; setup follows from the tree, since the
worst paths run between root-gate branches that share no tree below the root
(runs/p12_base_route.rst). The first pass of the detailed route still leaves
most of its markers as M2 end-of-line keep-outs at the complex cells with
five and six inputs on adjacent M1 tracks (AO221x1 above all); padding those
masters was prepared and not run.

**The ECO revisions, not signed off.** Both edits are made on R3's final
database and routed and signed off there (run R3-E, runs/r3e_eco_revisions.rst,
route script of commit `4a6d388`): ECO 1 (bank-group
rule) adds 242 cells (three flops and 14 fanout buffers among them), removes
95 and changes 173 base cells to their SLVT flavour on paths through the new
logic; ECO 2 (sticky poison status) adds 20 cells (three flops) and removes 5.
Each is proved against its patched RTL by ABC, with no base cell moved and
no clock cell added, moved or resized. The revision's route (eco/README.rst)
takes the fill cells out for the detailed route, as the flow does, gives the
touched nets and the held nets across new cells guides from a complete global
route with every other net's guides put back, and takes the held clock nets'
non-default rules off for the route (they stood behind 707 of the 711
markers of ECO 2's trial). Both routes end with no violation and no net
without wires (ECO 2: 87 nets in 35 minutes; ECO 1: 629 nets in 36 minutes,
14 threads); a first route that took its guides from an incremental global
route had left every touched net undrawn, which sign-off found as opens.

ECO 2's whole `signoff run` ends **SIGNOFF OPEN**: 28 items pass, routing,
DRC, LVS and equivalence among them, and only the base's listed setup miss
is open (-54.3 ps on the base's worst path, 865 endpoints and 9.66 ns in all,
against the base's 862 and 9.65 ns). ECO 1's ends **SIGNOFF FAIL**: 27 items
pass, routing, DRC, LVS and equivalence among them; setup is open on the
base's worst path (-54.3 ps) with 903 endpoints and 11.41 ns in all, worse
than the base's in count and sum; and port skew at SS fails, its own miss:
the farthest `clk` port register (`cmd_addr[12]`) is 50.37 ps after the
registers' mean against 50 (7 of 1,823 over). Every register's clock arrives
5.4 to 13.8 ps later at SS than on the base (mean 376.1 ps against 368.4),
although of the 1,525 clock nets only the 16 that ECO 1 routes again changed
their wires (by 8 um in all). A timing report of the same clock path on both
databases shows where: the `clk` input net's load rose from 23.3 to 25.7 fF
(its delay 40.6 to 43.3 ps), the nets of the root's delay chain by 0.2 to 0.4
fF each, and the ungated trunk by 1.1 and 1.6 fF (the last with ECO 1's three
flops), 7.1 ps in all at the first register. The parasitics show coupling: the
`clk` input net's coupling capacitance is 8.03 fF against the base's 4.69,
the largest increases (0.3 to 1.1 fF each) to six nets that ECO 1 routes
again; that the held clock nets' double-spacing rule, off during the route,
let them come that close is inferred and not yet shown by a run. The row is listed in signoff/pending since this run, with that
cause. The project's own checks pass on both but for clock
skew (the base's failure). The hand-off views of both revisions and of the
base were built (`make views`, `make eco1-views`, `make eco2-views`).

**Release 1.0 is not declared.** The base and ECO 2 end SIGNOFF OPEN on the
listed setup miss, ECO 1 ends SIGNOFF FAIL on port skew, and `make signoff`
as a whole, the release run, has not been run: on this machine the base's
flow alone takes 4 h 40 min. `make final` from an empty
build folder rebuilt the base (runs R2 and R3), but `make signoff` as a whole
was not run.

The table gives R2's figures from its whole `signoff run` and the project's
own checks on its final database (flow inputs of commit `36f3c4a`), which
R3's runs repeated wherever they had reported, and each revision's from its
own whole `signoff run` and own checks in run R3-E on R3's database (route
script of commit `4a6d388`, sign-off records in runs/signoff.csv).

| Target (the specification's) | Limit | Base, runs R2 and R3 | ECO 1 on R3 (run R3-E) | ECO 2 on R3 (run R3-E) |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, WNS >= 0 | -54.3 ps in `func` (`lb_read_slot[0]` to `u_return_path.pair_slot3[15]`), 862 of 28,146 endpoints, 9.65 ns in all (sign-off; R1 -59.1 ps) | -54.3 ps, the base's worst path; 903 of 28,152 endpoints, 11.41 ns in all (sign-off) | -54.3 ps, the base's worst path; 865 of 28,152 endpoints, 9.66 ns in all (sign-off) |
| Hold at SS and FF, 8 ps | WNS >= 0 | passes at every corner and mode (sign-off, +2.4 ps at FF); +26.1 ps at SS, +2.4 ps at FF in the flow's final report | passes, +2.5 ps at FF (sign-off) | passes, +2.4 ps at FF (sign-off) |
| Clock charge of flop-to-flop paths, insertion, spread of branch means (section 14.1) | 57 ps, 440 ps, 15 ps | 124.05 ps, 448.06 ps, 24.70 ps (own check, extracted) | 127.44 ps, 457.98 ps, 21.99 ps (own check) | 123.83 ps, 448.07 ps, 24.60 ps (own check) |
| Port register skew | 50 ps from the mean | passes in sign-off: `clk` 48.68 ps (`cmd_addr[12]`) against 50, `ctl_clk` 7.34 ps against 100 | **fails** in sign-off: `clk` 50.37 ps at SS (`cmd_addr[12]`, 7 of 1,823 over); `ctl_clk` 7.34 ps | passes in sign-off: `clk` 48.64 ps, `ctl_clk` 7.37 ps |
| Clock slew at register clock pins, TT | 60 ps | passes: 59.299 ps at `defer_lane[15]` (sign-off; R1: 60.055 ps at 1 of 13,155 pins) | passes: 59.299 ps (sign-off) | passes: 59.364 ps (sign-off) |
| Slew at every pin | 320 ps | passes at every corner and mode (sign-off, worst 305.4 ps at SS; P12: 13 pins over, worst 326.7 ps) | passes (sign-off, worst 305.4 ps at SS) | passes (sign-off, worst 305.4 ps at SS) |
| Dense stream, cycles per line | <= 2.0 | bench passes in sign-off (16 of 16 items; 1.9909) | bench passes in sign-off (16 of 16 items; 1.9909) | bench passes in sign-off (16 of 16 items; 1.9909) |
| Scattered stream, reads per cycle | >= 1.0 | bench passes in sign-off | bench passes in sign-off (with the bank-group rule) | bench passes in sign-off |
| Merge reach: one read per line for up to 16 hits | 16 reads for the transpose case | 16 for the transpose case; two interleaved streams of 512 indices 56 against 32, listed (own check, `model/merge_reach.py`) | as the base (ECO 1 leaves the table) | as the base |
| Standard cells | about 72,000 planned (ceiling 104,000) | 72,886 in synthesis (sign-off's count; the flow's log reads 72,898); 81,848 in the final database | 242 added (3 flops, 14 fanout buffers), 0 moved, 95 removed; 173 base cells to SLVT; 81,995 in the database | 20 added (3 flops), 0 moved, 5 removed; 81,863 in the database |
| Outline | 1.5:1, 46% starting utilization | 217.728 x 146.880 um die; 46.2% at the floorplan (own check) | held (sign-off `frozen`: clock tree, ports, pins, pin order and outline unchanged) | held (same) |
| Routing layers, routing, DRC, LVS | M1 to M7, M8 and M9 for power | M2 to M7 for signals; routing, DRC and LVS pass in sign-off | pass in sign-off (0 opens of 82,824 nets, 0 violations) | pass in sign-off (0 opens of 82,692 nets, 0 violations) |
| SLVT share of cells | <= 25% | 17.7% of 81,848 cells (own check) | 18.1% of 81,995 cells (own check) | 17.7% of 81,863 cells (own check) |
| Static IR drop per rail | <= 3% | passes in sign-off: VDD 1.85% (13.0 mV), VSS 1.70% (11.9 mV) | passes in sign-off: VDD 1.85%, VSS 1.70% | passes in sign-off: VDD 1.85%, VSS 1.70% |
| Idle power / workload power | <= 15% | 7.9% (2.569 of 32.588 mW, standard cells, typical corner, extracted) (own check) | 7.9% (2.583 of 32.695 mW) (own check) | 7.9% (2.573 of 32.593 mW) (own check) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (setup, listed) | SIGNOFF FAIL (port skew; setup listed) | SIGNOFF OPEN (setup, listed) |
| Return to reassembly write | 5 cycles | 5 cycles by construction (doc/spec.rst, section 8) | same (the patch leaves the data path) | same (the poison status is taken beside the data path) |

What is closed: the RTL of every unit at full size, with the review findings
of the plan, the later reviews and the picker finding covered by the bench;
the reference model and the self-checking bench (12 runs, the picker run
among them; every one of 826 lines and 352 branches covered and 30 of 30 and
17 of 20 mutants caught in R2's sign-off run); the Murphi models (`make
model`, which do not cover the deferral store); the constraints of both
modes; the flow from synthesis to GDS, with placement repair, scan swap, nine
chains reordered by clock leaf after the tree, the register files clocked
ahead of the flops, `ctl_clk` balanced to `clk`, hold repaired with and
without derates, and the routed repair by threshold flavour; the hand-off
views targets of the base and both revisions; the project's own checks with
their fault tests; the RTL, bench and reference-model patches of both ECOs in
eco/, whose benches pass all twelve runs each (`make eco1-bench`, `make
eco2-bench`, `make eco12-bench`); slew, clock slew, port skew, LVS, routing and hold of the base, and the
same of ECO 2 (routing, DRC, LVS and every item but the base's listed setup
pass in its whole sign-off, run R3-E); the ECO route (no violation and no
open on both revisions); and the detailed route's time on R2's machine (55 minutes, against an aim of about 90; 2 h 29 min in R3 on a machine 2.7 times slower per core).
CI (`bash .ci/run` in a clean clone of commit `93c42e2`, empty HOME) passed
in 29 minutes on an otherwise idle machine of the slower kind, against an
aim of 20, with ECO 1's picker proof and its fault target among its targets;
the commits since change no target that CI runs.

What is open: the clock tree, whose per-path charge, insertion and branch
spread fail the project's clock skew check on every structure tried; setup,
which the tree limits (-54.3 ps in R2 and R3); ECO 1's port skew (50.37 ps against 50,
after its route added load to the clock root's nets) and its setup count and
sum above the base's; the release run (`make signoff`); the merge reach of long interleaved streams, after two attempts
(a lane-pair rule, then the 64-element deferral store; best figure 56 reads
against 32); the Murphi model of the deferral store; and release 1.0.
signoff/pending lists each sign-off miss with its figure.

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
| `make eco` | the routed repair of the base (flow/route_eco.tcl), by threshold flavour alone so that no wire changes: the drivers of pins near the slew limit, the buffer of a clock leaf near the clock slew limit, setup by repair_timing's flavour swaps, and hold by undoing swaps; `make final` runs it after `route` |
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

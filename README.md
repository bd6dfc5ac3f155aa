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

![Routing of run R7](runs/r7_routed.png)

*Run R7's detailed route, the base (flow inputs of commit `5f1f92e`), the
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
ECO 1's (review finding P1), and commits `930f70f` and `cdcf514` keep a
return captured at the edge that accepts its tag's command from closing the
entry of its line or refusing merges onto it, so that the line is read once
(finding F1, doc/design_review.rst, section 6). The return port registers
that test beside the return, so the table's close and refusal start from a
register. The outline, a 217.728 x 146.880 um die with a 213.408 x 142.560
um core, is held in flow/floorplan.toml, so that no later netlist moves it
(doc/spec.rst, section 14.7). The planned size is about 72,000 cells, of
which the deferral store is 8,534 (doc/spec.rst, section 1).

**The base: run R7, SIGNOFF OPEN on setup alone.** Run R7 is `make final`
on the flow inputs of commit `5f1f92e` (runs/r7_clock_branches.rst). Its
synthesis, placement, tree and detailed route are run R6's, whose inputs
are unchanged (runs/r6_return_repair_relaid.rst): 71,756 cells in synthesis
(sign-off's count), and a detailed route that converged in eight iterations
in 63 minutes at 14 threads. The routed repair then balances the root clock
gates' branches by threshold flavour on the extracted database (three steps:
the table's gate to RVT, the index input's gate and the buffer ahead of it
to SLVT) and changes 420 more cells to SLVT for setup; the hold stage put
four hold buffers ahead of three endpoints and routed them clean in 14
minutes. Its whole `signoff run` ends **SIGNOFF OPEN**: 27 items pass (hold
+2.7 ps at FF, clock slew 38.2 ps at TT, slew, port skew, routing, DRC, LVS,
equivalence, static IR drop, the bench, coverage, the mutants and gate
simulation among them), and setup is open on its listed row, -43.6 ps at SS
with 425 of 28,132 endpoints missing by 3.85 ns in all, within the figures
listed before the return repair (run R3: -54.3 ps, 862 endpoints, 9.65 ns).
The worst path runs inside the table, from `head_lanes[9]`, behind a fine
clock gate and clocked 60 ps after the capture register, to
`line_blocked[2]`. The project's own checks pass but for clock skew (118.88
ps of per-path clock charge against 57 and insertion 446.62 ps against 440,
both within R3's 124.05 and 448.06 ps; the spread of branch means passes at
13.57 ps against 15) and the merge reach of two interleaved streams
(listed). The final database is
build/flow/results/asap7/gather_engine/base/6_final.odb, rebuilt by `make
final`.

Three tree structures have been measured (P9's, P11 and P12's, and trial
T10's with one shared tree and the root gates cloned at its leaves), and
none meets section 14.1's per-path clock share; setup follows from the tree,
since the worst paths run between registers whose clock paths part high in
the tree: between root-gate branches, which share no tree below the root
(runs/p12_base_route.rst), and in R7 inside the table's branch, between a
fine gate's register and one on the branch's own tree
(runs/r7_clock_branches.rst).

**The ECO revisions (run R7-E).** Both are made on R7's final database and
signed off there, with the RTL patches and the edit of commit `fcf4130` and
the hold stage of commit `aa33151` (runs/r7_clock_branches.rst). ECO 1
(bank-group rule) holds the last read's bank in a register of its own behind
the command register's clock gate, proved against the rule's direct form by
k-induction (`make eco1-picker-proof`). Its edit adds 318 cells (24 fanout
and 3 hold buffers among them), removes 249 and sizes up 21 base cells on
its paths, of which 14 move, proved by ABC at all 64 endpoints of its patch;
the edit's timing keeps the base's extracted parasitics on every net it
leaves. Its route ends clean in 22.8 minutes, and the hold stage put three
hold buffers ahead of the new register's fallback input (-7.8 ps at FF
after the route) and routed them clean. ECO 2 (sticky poison status) adds 28
cells and removes 8, proved by ABC, and its route ends clean on a second
attempt. Each whole `signoff run` ends **SIGNOFF OPEN** on its listed setup
row, with 28 items passing (hold +2.2 and +2.7 ps at FF, clock slew, slew, port skew,
routing, DRC, LVS, equivalence, frozen and IR drop among them): ECO 1 -47.3
ps on the base's table path, 593 endpoints, 5.69 ns in all, its own
endpoints reading -32.0 ps at worst; ECO 2 -43.5 ps, 431 endpoints, 3.85 ns;
both within the figures listed before the return repair (R3-E: -54.3 ps, 903
and 11.41 ns; -54.3 ps, 865 and 9.66 ns). The own checks of both pass but
for clock skew's charge and insertion, as on the base (branch spread 12.86
ps on ECO 1 and 13.67 ps on ECO 2), and the views of both are built.

**Release 1.0 is not declared.** Setup at SS is open on the base and both
revisions. The release run, `make signoff` as a whole, ran to its end on
R7 at commit `78552a8` in 93 minutes, with every stage up to date: the
benches and their fault runs, SIGNOFF OPEN on setup alone for the base (27
passed) and both revisions (28 passed each) at the figures above, the own
checks and their fault tests, and the views of all three. Make's status is
a failure, since the own checks of clock skew (charge and insertion) and
merge reach fail on their listed misses (runs/r7_clock_branches.rst).

The table gives R7's figures from its whole `signoff run` and the project's
own checks on its final database (flow inputs of commit `5f1f92e`). Sign-off records are in
runs/signoff.csv.

| Target (the specification's) | Limit | Base, run R7 |
|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, WNS >= 0 | -43.6 ps in `func` (`u_line_table.head_lanes[9]` to `u_line_table.line_blocked[2]`), 425 of 28,132 endpoints, 3.85 ns in all (sign-off, listed; R3 -54.3 ps, 862 endpoints, 9.65 ns) |
| Hold at SS and FF, 8 ps | WNS >= 0 | passes at every corner and mode (sign-off, +2.7 ps at FF, +18.4 ps at SS) |
| Clock charge of flop-to-flop paths, insertion, spread of branch means (section 14.1) | 57 ps, 440 ps, 15 ps | 118.88 ps and 446.62 ps, listed (R3 124.05 and 448.06 ps); spread 13.57 ps passes (own check, extracted) |
| Port register skew | 50 ps from the mean | passes in sign-off: `clk` 32.00 ps against 50, `ctl_clk` 8.44 ps against 100 |
| Clock slew at register clock pins, TT | 60 ps | passes in sign-off: 38.226 ps, 0 of 13,148 pins over |
| Slew at every pin | 320 ps | passes in sign-off: 302.8 ps at SS, 0 pins over at any corner |
| Dense stream, cycles per line | <= 2.0 | bench passes in sign-off (16 of 16 items; 1.9909) |
| Scattered stream, reads per cycle | >= 1.0 | bench passes in sign-off |
| Merge reach: one read per line for up to 16 hits | 16 reads for the transpose case | 16 for the transpose case; two interleaved streams of 512 indices 56 against 32, listed (own check, `model/merge_reach.py`) |
| Standard cells | about 72,000 planned (ceiling 104,000) | 71,756 in synthesis (sign-off's count); 80,937 in the final database |
| Outline | 1.5:1, 46% starting utilization | 217.728 x 146.880 um die; 45.9% at the floorplan (own check) |
| Routing layers, routing, DRC, LVS | M1 to M7, M8 and M9 for power | M2 to M7 for signals; routing (0 opens of 81,760 nets, 0 violations), DRC and LVS pass in sign-off |
| SLVT share of cells | <= 25% | 19.2% of 80,937 cells (own check) |
| Static IR drop per rail | <= 3% | passes in sign-off: VDD 2.05% (14.3 mV), VSS 1.70% (11.9 mV) |
| Idle power / workload power | <= 15% | 8.3% (2.720 of 32.645 mW, standard cells, typical corner, extracted) (own check) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (setup listed) |
| Return to reassembly write | 5 cycles | 5 cycles by construction (doc/spec.rst, section 8) |

What is closed: the RTL of every unit at full size, with the review findings
of the plan, the later reviews, the picker finding and finding F1 covered by
the bench; the reference model and the self-checking bench (13 runs in `make
bench`, the picker and stray-return runs among them; sign-off runs 12 of
them, with the stray-return cases at the end of the review run, and in R7's
sign-off run covered every one of 821 lines and 350 branches and caught 30
of 30 and 17 of 20 mutants); the Murphi models (`make model`, which do not
cover the deferral store); the constraints of both modes; the flow from
synthesis to GDS, with placement repair, scan swap, nine chains reordered by
clock leaf after the tree, spread clock leaves cut, the register files
clocked ahead of the flops, `ctl_clk` balanced to `clk`, hold repaired with
and without derates and again on the routed database, and the routed repair
by threshold flavour, which also balances the root clock branches on the
extracted database; the spread of the branch means (13.57 ps on the base);
the base's sign-off but for its listed setup (R7); the hand-off views of the
base and both revisions (R7, R7-E); the sign-off of both revisions but for
their listed setup; the project's own checks with
their fault tests; the RTL, bench and reference-model patches of both ECOs
in eco/, whose benches pass all 13 runs each (`make benches`, which CI
runs); and the ECO edit, route and hold stage.

Since commit `3113bb9` the stray-return cases also offer a stray with the
tag of a command that `cmd_ready` still holds, and `make table-bench-fault`
sees them fail on a line table that marks its lines issued before their
command is accepted (design review F1). R7's sign-off run had the bench
before that change, on the same RTL. On the new bench, sign-off's bench,
coverage and mutants items pass in CI at commit `603b588`: 16 of 16 bench
items, 821 of 821 lines, 350 of 350 branches, and 30 of 30 and 17 of 20
mutants with the same three survivors as before.

What is open: setup on the base (-43.6 ps, on a path whose launch register
is clocked 60 ps after its capture register); the clock tree's per-path
charge and insertion, which fail the project's clock skew check on every
structure tried; setup on both revisions (-47.3 and -43.5 ps, listed); the
merge reach of long interleaved streams, after two
attempts (a lane-pair rule, then the 64-element deferral store; best figure
56 reads against 32); the Murphi model of the deferral store; and release
1.0. signoff/pending lists each sign-off miss with its figure.

CI (`bash .ci/run` in a clean clone of commit `603b588`, empty HOME, with
`make benches` among its targets) passed in 22 minutes on this machine. The
commits since change documents and run records only.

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
| `make benches` | `make bench`, the benches of ECO 1, ECO 2 and both together (`make eco1-bench`, `eco2-bench`, `eco12-bench`), and the fault runs `make eco1-bench-fault`, `eco2-bench-fault` and `table-bench-fault`, which must see the bench refuse the base picker, a poison status without its hold, and a line table whose lines are marked issued before their command is accepted (the stray-return run, on the files of sign-off's bench item); run by `make ci` and `make signoff` |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `final` | flow stages in build/flow; `place-global` stops after global placement and scan stitching. A stage is redone when its own settings in flow/config.mk, the files they name or the result of the stage before it change, and `STAMP_DRY_RUN=1` tells which stages would run and why |
| `make eco` | the routed repair of the base (flow/route_eco.tcl), by threshold flavour alone so that no wire changes: the root clock gates' branches balanced on the extracted database by the flavour of a root gate or the buffers above it, the drivers of pins near the slew limit, the buffer of a clock leaf near the clock slew limit, setup by the script's flavour swaps, and hold by undoing swaps; `make final` runs it after `route` |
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

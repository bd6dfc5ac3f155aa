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

![Layout of run P5](runs/p5_layout.png)

*Run P5 at global routing (RTL of commit `459af40`): flops coloured by unit,
table red, line output purple, return path green; other cells grey, macros
hatched.*

## Status

The full-size design has been taken through placement, the clock tree and
global routing once (run P5, runs/p5_first_full_pass.rst). Its detailed
routing did not finish in the session (39,474 violations after the first
pass, mostly on M2), so there is no GDS and no whole `signoff` run yet, and
the timing below is the flow's own figure at global routing, without derates
or reconvergence removal, and not sign-off's. With them, the same database
reads -104 ps of setup (`idx_tready_q`) and -22 ps of hold at FF. It is
**not signed off**, and signoff/pending lists every open check. The RTL is
not frozen: the deferral store that answers review finding S2 (section 3 of
doc/design_review.rst) changed the table, the hit records, the return path
and `line_out` after P5, and the flow has not been run on it. The
figures below come from the runs named in the last column; runs/index.rst
lists every run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, WNS >= 0 | -104 ps at global routing with derates (`idx_tready_q`), -26.2 ps in the flow's timing without them; sign-off's figure not yet measured | P5 |
| Hold at SS and FF, 8 ps | WNS >= 0 | -22 ps at FF at global routing with derates, +11.4 ps in the flow's timing, after 13,211 hold buffers | P5 |
| Placed setup slack (trial target) | >= -50 ps | -28.7 ps after placement repair, -112.8 ps before | P5 |
| Dense stream, cycles per output line | <= 2.0 | 1.99; 2.04 at an odd element offset with returns 40 to 100 cycles after their commands (1.95 to 2.06 over 40 seeds) | bench `test=workload`, commit `ae36a98`; bench `test=dense` |
| Scattered stream, reads per cycle | >= 1.0 | 1.00 | bench `test=workload`, commit `ae36a98` |
| Merge reach: one read per line for up to 16 hits | 16 reads for the transpose case | 16; two interleaved streams of 512 indices 56 against 32 (store full, listed) | `model/merge_reach.py` |
| Standard cells | about 52,000 (ceiling 104,000) | 63,795 in synthesis, 85,559 at global routing with taps, tree and hold buffers | P5 |
| Outline | 1.5:1, 46% starting utilization | 209.1 x 142.6 um die, 204.8 x 138.2 um core; 45.3% at the floorplan, 51.1% at global routing | P5 |
| Routing layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals | P5 |
| SLVT share of cells | <= 25% | 10.7% of 80,583 cells at global routing | P5 |
| Static IR drop per rail | <= 3% | not measured yet (needs the routed grid) | |
| Idle power / workload power | <= 15% | 10.7% (2.99 of 28.03 mW, standard cells) on P5's global-routing netlist with the tree, placement parasitics; not yet on a final netlist | P5 |
| Return to reassembly write | 5 cycles | 5 cycles by construction (doc/spec.rst, section 8) | |

What is closed: the RTL of every unit at full size, with the second
review's cases S1, S3, S4 and S5 covered by the bench (S4 fixed); the
reference model and the self-checking bench (11 runs, all passing on the
deferral-store RTL, 100% line and branch coverage, 30 of 30 and 17 of 20
mutants caught); the Murphi models
(`make model`); the constraints of both modes; the flow scripts from
synthesis to GDS, run so far through global routing, with placement repair,
scan swap and nine stitched chains, and a clock tree with the register files
and `ctl_clk` balanced to the flops' mean arrival; and the project's own
checks (scan shift, four-state X check, utilization, SLVT share, clock skew,
idle power), run on the P4 placement and on P5 at global routing.

What is open: detailed routing, GDS and the whole sign-off run of P5, setup
and hold after routing, the hold-buffer count that scan
paths cause, the merge reach of long interleaved streams, the cell count
that the deferral store adds (8,534 cells, review finding D6), the timing of
`line_out`'s read, which now waits on the store's slot search, RTL
freeze, and the two
ECOs. signoff/pending lists each miss with its figure.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
for `make model` the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `--early` on the placed database and the floorplan checks |
| `make bench` | builds the testbench with Verilator and runs all its runs |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages in build/flow, each redone when the content of its inputs changes |
| `make floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make checks`, `make checks-fault` | the project's own checks on the final database, and their fault tests |
| `make views` | the hand-off views of the final database in build/views, listed below; `VIEW_STAGE=3_place` tries them on an earlier database |
| `make signoff` | everything from a clean checkout to GDS, the whole `signoff` run and the own checks (hours) |

build/ may be a link to a folder elsewhere; every result in it is rebuilt from
the committed files.

## Hand-off views

`make views` writes the views of the final database to build/views. An
earlier stage has no GDS or SPEF view, and its timing models use the
placement estimate. The files are listed below.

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

=========================================
Dromedary-GE gather engine: integration
=========================================

1 Design
========

Dromedary-GE is the indexed gather engine of the HBM3E base die. Sixteen engines are placed on the die,
one per channel, each a flat hard block (``gather_engine``) in ASAP7 with its own clock tree and power
grid. An engine abuts its channel controller on the south edge, exchanges the index and line streams
with the base-die fabric on the north edge, and is controlled over the shared control bus on the west
edge. The east edge has no pins.

The block's main figures are listed below.

==================  ============================================================================
Figure              Value
==================  ============================================================================
Die                 217.728 × 146.880 µm, origin at the south-west corner
Core                213.408 × 142.560 µm, 2.16 µm inside the die on every side
Standard cells      71,756 in synthesis, 80,937 in the final database with the clock tree,
                    repair and hold buffers (run R7, sign-off and own check)
Memories            four fakeregfile_128x64 and eight fakeregfile_64x64 register files, inside
Clocks              ``clk`` at 1.0 GHz, ``ctl_clk`` at 500 MHz
Supplies            ``VDD`` and ``VSS``, on M9 straps over the whole die
Layers              signals on M1 to M7 with pins on M4 to M7, power on M8 and M9
==================  ============================================================================

The block is delivered in three revisions, the base and two engineering changes (ECO 1 and ECO 2). Each
change is an edit of the base's routed database that keeps its outline, pins and clock tree, so one
floorplan serves all three (section 10).

The block is not signed off yet. The base is run R7, the flow's full build (``make final``) on the
present RTL, which carries the line table's return repair, with the present power grid and clock tree.
Its detailed route ends with no violation, its routed repair moved two root clock gates' branches by
threshold flavour and changed 420 cells to SLVT for setup, and its hold stage added four hold buffers and
routed them with no violation. Its whole sign-off run ended SIGNOFF OPEN: setup misses at SS by 43.6 ps
(425 of 28,132 endpoints, 3.85 ns in all), and every other item passes, hold, clock slew, slew, port
skew, static IR drop, routing, DRC and LVS among them. Each figure below names the run that measured it.
Run R3 is an earlier base, before the return repair, and a figure of R3 is not yet measured again on R7
unless section 1 gives it. A figure that no run has measured on the present base is marked as to be
measured on the release run.

2 Clocks
========

The block has two clock pins, both on the west edge. They are listed below.

===========  =====  ================  ==========  =========  ============================================
Clock        Layer  Pin centre        Functional  Shift      Registers
===========  =====  ================  ==========  =========  ============================================
``clk``      M6     y = 58.128 µm     1.0 GHz     100 MHz    every register except the control port's
``ctl_clk``  M4     y = 58.524 µm     500 MHz     100 MHz    ``ctl_regs`` and its reset synchronizer
===========  =====  ================  ==========  =========  ============================================

``ctl_clk`` must be ``clk`` divided by two from the same source, with each of its rising edges at the
``ctl_clk`` pin coinciding with a rising edge of ``clk`` at the ``clk`` pin. Either phase of the divider
can be used, because no crossing depends on which ``clk`` edge coincides with a ``ctl_clk`` edge.

The constraints define ``ctl_clk`` as a clock generated from the ``clk`` pin. Every path between the two
domains is therefore timed as a single-cycle path of 1 ns, without synchronizers, and with no offset
between the two pins. An offset left by the die's clock distribution is taken from those paths, and the
timing models do not contain them (section 6), so the die's clock plan must hold the two pins aligned.
The slack of the crossing paths, which bounds the offset that the block tolerates, is to be measured on
the release run.

Inside the block the ``ctl_clk`` root is delayed by a chain of buffers, so that the mean clock arrival of
its registers matches that of ``clk`` at SS. The chain is sized in the clock tree stage on the placement
estimate.

In shift mode the tester drives both pins from one source at 100 MHz.

3 Resets
========

The block has two reset pins, both active low, in the west pin group. Each is sampled on its own
domain's clock through two flops, at assertion as well as at release, so that the domain enters and
leaves reset on its own clock edges. A reset must be held low for at least four cycles of its
clock, and that clock must run while it is low. In functional mode a reset pin reaches only the first
synchronizer flop of its domain, and the constraints bound that path to 1 ns with no hold check.

What each reset does alone is summarized below. The timing of each, edge by edge, is given in the
interface description, section 10.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Clock
     - Effect alone
   * - ``rst_n``
     - ``clk``
     - The running job is abandoned without DONE. ``idx_tready``, ``line_tvalid`` and ``cmd_valid`` fall,
       all core state is cleared (DROPPED included), and STATUS reads CORE_RESET = 1 until the core is
       out of reset. BASE, COUNT and the interrupt registers keep their values.
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - The ready and valid outputs of the control port fall, a response not yet accepted is never given,
       every register except DROPPED returns to 0 and ``csr_irq`` falls. A job running in the core
       completes and its lines still leave.

No port completes a transfer while the logic behind it is in reset, so the neighbours need no reset
order against the block. The neighbours must meet two conditions:

* ``rst_n`` must reset the channel controller at the same time. The engine relies on the controller to
  drop its outstanding reads while ``rst_n`` is low and never to return them afterwards, because a late
  return of a reused tag cannot be told from the real one (interface description, section 5.2).
* The fabric must be reset with the core on both streams, or flush an abandoned job itself. Otherwise
  the next job takes the beats that the source still offers, and the line sink is left with a partly
  received job.

In shift mode ``test_mode`` passes both reset pins around the synchronizers straight to the flops, and
the tester holds them high.

4 Outline and pins
==================

The outline is fixed from RTL freeze and is the same in every revision. The pins are placed in five
groups, each spread evenly over its span of an edge, with consecutive pins alternating between two
layers. Each pin is a shape on a routing track, 0.24 µm deep from the die edge, 24 nm wide on M4 and M5
and 32 nm wide on M6 and M7.

The groups are listed below. Spans count from the west end of the north and south edges and from the
south end of the west edge, and the pins follow each other in the order given, each bus from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 14 7 17 8 6 9 39

   * - Group
     - Edge
     - Span (µm)
     - Layers
     - Pins
     - Pitch
     - Order
   * - index stream
     - north
     - 4.355 to 104.509
     - M5, M7
     - 258
     - 388 nm
     - ``idx_tvalid``, ``idx_tready``, ``idx_tdata``
   * - line stream
     - north
     - 113.219 to 213.373
     - M5, M7
     - 580
     - 173 nm
     - ``line_tvalid``, ``line_tready``, ``line_tlast``, ``line_tuser``, ``line_tkeep``, ``line_tdata``
   * - read command
     - south
     - 17.418 to 87.091
     - M5, M7
     - 37
     - 1.883 µm
     - ``cmd_valid``, ``cmd_ready``, ``cmd_tag``, ``cmd_addr``
   * - read return
     - south
     - 108.864 to 213.373
     - M5, M7
     - 521
     - 201 nm
     - ``ret_valid``, ``ret_tag``, ``ret_poison``, ``ret_data``
   * - control, clocks and test
     - west
     - 49.939 to 96.941
     - M4, M6
     - 123
     - 382 nm
     - ``scan_out``, ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``ctl_clk``,
       ``csr_irq``, the responses, ``csr_rdata``, ``csr_wstrb``, ``csr_wdata``, the addresses, the
       valids, ``ctl_rst_n``, the readies

The first pin of each group is on M5, or on M4 on the west edge. Within the control group the ports of
one kind follow in alphabetical order (``csr_bresp`` before ``csr_rresp``, ``csr_araddr`` before
``csr_awaddr``, ``csr_arvalid`` first among the valids and ``csr_arready`` first among the readies).

The supply pins are the M9 straps, 1.6 µm wide, which run north to south over the whole die. Each net
has a strap every 10.8 µm, the ``VSS`` straps centred at x = 3.16 µm + k × 10.8 µm and the ``VDD``
straps at x = 8.56 µm + k × 10.8 µm (k = 0 to 19). An M8 mesh of the same pitch lies below them. The
abstract blocks every layer that the block occupies, M1 to M9 included, so no signal of the die crosses
the block.

5 Port timing
=============

The delays that the constraints allow outside the block are listed below. Each counts from the mean
clock arrival at the block's registers of the port's clock, not from the clock pin. Once the tree is
built, the constraints write it as a delay from the clock pin of a register at that mean, chosen at each
corner, so the constraints that the views carry (section 9) need no script of the project. The minimum
delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 52 14 17 17

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``idx_tvalid``, ``idx_tdata``, ``idx_tready``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``line_tready``, and ``line_tvalid``, ``line_tdata``, ``line_tkeep``, ``line_tlast``,
       ``line_tuser``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``cmd_ready``, and ``cmd_valid``, ``cmd_addr``, ``cmd_tag``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``ret_valid``, ``ret_tag``, ``ret_data``, ``ret_poison``
     - ``clk``
     - 400 ps
     -
   * - every ``csr_`` port
     - ``ctl_clk``
     - 900 ps
     - 900 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ctl_clk``
     - 800 ps
     - 800 ps

Every input is driven by a BUFx4_ASAP7_75t_R and every port carries 4 fF. The scan ports keep 40% of
their clock's period in functional mode, the share that the tester has in shift, because the chains stay
connected. ``scan_en`` and ``test_mode`` are held at 0 in functional mode. In shift mode they are held at
1, and every other port, resets included, has 4 ns of input and output delay in the 10 ns period. The
time that each budget leaves inside the block is derived in the specification, section 14.2.

The budgets hold as stated for a neighbour whose registers are clocked at the block's mean register
arrival. A neighbour clocked earlier gains the difference on the signals it sends to the block and loses
it on those it receives, and a neighbour clocked later the opposite.

The mean clock arrival of each clock after its pin, and its farthest port register, are listed below
from the sign-off timing of run R7 (functional mode, extracted parasitics, late derate at SS).

===========  ======  ==========  ===============================================
Clock        Corner  Mean        Farthest port register
===========  ======  ==========  ===============================================
``clk``      SS      377.9 ps    ``cmd_addr[0]`` at 409.9 ps, 32.0 ps from the mean
``ctl_clk``  SS      381.3 ps    ``csr_rdata[6]`` at 389.8 ps, 8.4 ps from the mean
``clk``      FF      228.6 ps    ``u_return_path.data0[367]`` at 253.6 ps, 25.0 ps
``ctl_clk``  FF      214.3 ps    ``csr_rdata[6]`` at 219.1 ps, 4.8 ps
===========  ======  ==========  ===============================================

Sign-off holds every port register of ``clk`` within 50 ps of its clock's mean arrival, and every port
register of ``ctl_clk`` within 100 ps; in run R7 none of the 1,818 and 91 port registers was over.

6 What the timing models leave out
==================================

The Liberty models are abstracts of the final database, one for each corner. The die's analysis must
supply or accept what they leave out:

* Derates. The models hold nominal delays, because ``write_timing_model`` leaves the derates out. The
  block is timed at sign-off with 5% early and late derates on cells and nets, and the die applies its
  own to the models. The register files carry 10% inside the block, and the models keep none of it.
* Register-file corners. The kit has only a typical view of the register files (0.70 V, 25 C), which the
  block uses at SS and at FF alike. Every timing figure of a path into or out of a register file, at any
  corner, is therefore an estimate, and so is every power and drop figure that includes them. No port
  path passes through a register file, so the port arcs of the models do not rest on that view.
* Drivers and loads. The models are written without the ports' driving cells and loads, which the die
  brings itself.
* Source latency. The models are written with zero source latency. The insertion of the block's own
  clock tree is part of each arc.
* Internal paths. The crossings between ``clk`` and ``ctl_clk`` lie inside the block and are not in the
  models, which assume the two pins aligned (section 2).
* Modes and corners. The models cover the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
  There is no model of the shift mode and none at the typical corner.
* Parasitics. Both models use the same extracted parasitics, because the kit has a single RC model.

7 Power and static drop
=======================

The power figures below are at the typical corner with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Figure
     - Value
     - Source
   * - whole block, testbench workload run
     - 113.2 mW
     - sign-off's power item, run R7
   * - standard cells, workload window
     - 32.645 mW
     - the project's idle power check, run R7
   * - standard cells, clock running and no job
     - 2.720 mW (8.3% of the workload window)
     - the project's idle power check, run R7
   * - each register file
     - about 6.8 mW (its typical view's power in the workload, plus 1.2 mW)
     - sign-off's power item, run R7, with the specification's 1.2 mW added to each, since the kit's
       view is typical only

Sign-off takes each register file at the power of its typical view in the workload plus the
specification's 1.2 mW, about 6.8 mW each, in its power figure and in its drop analysis alike. The
register files account for 81.1 mW of the whole-block figure in run R7, so that figure and the drop
below are estimates.

Static drop is held within 3% of each rail at the typical corner (0.70 V), which is 21 mV. The block
takes the whole of that share between its M9 straps and the cell rails, as the specification (section
13) sets it for a block of one level. Drop in the die's own grid, bumps and package adds to the block's
and is not part of its analysis.

The analysis feeds each rail at the bumps assumed over the block. They are 16 µm pads on a 25 µm square
grid centred on the die, nine columns by six rows, with ``VDD`` and ``VSS`` alternating as on a
checkerboard and a ``VDD`` bump at (8.864, 10.940) µm in the south-west corner, so each rail has 27
bumps. Each pad feeds every M9 strap of its rail that it covers, at three points along the strap. A bump
plan that differs from this one changes the drop, which must then be measured again.

The drop of each rail is listed below.

=======  ================  ==========================================  =============
Rail     Worst drop        Worst point                                 Run
=======  ================  ==========================================  =============
``VDD``  2.05% (14.3 mV)   ``macro_clock_10`` at (197.505, 87.75) µm   R7, sign-off
``VSS``  1.70% (11.9 mV)   ``macro_clock_9`` at (197.505, 118.8) µm    R7, sign-off
=======  ================  ==========================================  =============

The worst points lie at the clock buffers of the register files on the east side.

8 Scan
======

Scan is full. Every flop except the four reset synchronizer flops is a scan flop (SDFH) on one of nine
chains, which are listed below.

=======  ===========  ===================================  ==============================================
Chain    Clock        Ports                                Flops
=======  ===========  ===================================  ==============================================
0 to 7   ``clk``      ``scan_in[k]`` to ``scan_out[k]``    the ``clk`` flops, in eight bands south to north
8        ``ctl_clk``  ``scan_in[8]`` to ``scan_out[8]``    the ``ctl_clk`` flops
=======  ===========  ===================================  ==============================================

The chains are stitched by location after placement and reordered after the clock tree, so that
neighbours in a chain share a clock leaf. Each chain starts and ends at the west edge. In run R7 the nine
chains hold 13,144 flops, 1,623 on each of chains 0 to 2 and 4 to 6, 1,624 on chains 3 and 7 and 158 on
chain 8. The flow's
chain table (``scan_chains_tree.tsv`` among the flow results) gives the position of every flop. The
chains exist only in the netlists, and in the RTL ``scan_out`` is 0.

A chain is shifted as follows:

1. ``scan_en`` and ``test_mode`` are held at 1. ``scan_en`` selects the scan input of every flop and
   opens every clock gate, and ``test_mode`` passes the reset pins around the synchronizers.
2. ``rst_n`` and ``ctl_rst_n`` are held at 1.
3. ``clk`` and ``ctl_clk`` run at 100 MHz from one source.
4. ``scan_in`` changes after a falling edge, every rising edge shifts one bit, and ``scan_out`` is
   sampled before the next rising edge.

Each scan flop passes on its inverted output, so a bit is inverted at every flop along a chain. The
chain table records the inversion at each position. The project's scan shift check runs this protocol
on the final netlist through all nine chains, and it passed on run R7.

The chains hold no lock-up latches. No chain passes from one clock to the other, and the hops left
between clock leaves are held by hold repair like any other path. In run R7, sign-off, hold passed at
every corner in both modes, with the least slack at FF, +2.7 ps (``u_line_table.tag_count_q[125]`` to
the scan input of ``u_defer_store.g_bank[6].element[93]``).

Only the shift mode is constrained. Capture is not a mode of the constraints, no capture timing has
been run, and no test patterns have been generated.

9 Hand-off views
================

``make views`` writes the views of the base's final database into ``build/views``. The files are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``gather_engine.gds``
     - layout, copied from the flow's final stage
   * - ``gather_engine.lef``
     - abstract, every occupied layer blocked
   * - ``gather_engine.v``
     - netlist without supply pins or physical-only cells, for simulation
   * - ``gather_engine_pg.v``
     - netlist with supply pins and every placed cell, taps and fillers included, for LVS
   * - ``gather_engine_slow.lib``, ``gather_engine_fast.lib``
     - timing models of the functional mode at SS and FF (section 6)
   * - ``gather_engine_slow.spef``, ``gather_engine_fast.spef``
     - extracted parasitics, the flow's final extraction and a second one with the same rules
   * - ``gather_engine_func.sdc``, ``gather_engine_shift.sdc``
     - constraints of each mode written flat, with the port drivers and loads

Each Liberty model is written in a session of its own, with only its corner's libraries and parasitics
loaded. With both corners loaded the fast model took the slow clock-to-output time. Each model is
written from the functional constraints without the drivers and loads, and with zero source latency.
The constraint files are written after the mode's constraints are read on the final database with both
corners' parasitics, so each port delay counts from its reference register (section 5).

The kit has no layout of the register files, and the flow allows empty cells for them, so the GDS holds
the twelve register files as empty cells. Simulation of either netlist needs the kit's cell models and
the register-file models kept in ``macros/``, because the kit's own models have other ports.

The tool logs and intermediate files go to ``build/views/work``. ``VIEW_STAGE`` names an earlier stage
of the flow (for example ``VIEW_STAGE=3_place``), whose views go to ``build/views/STAGE`` without GDS or
parasitics and whose models rest on the placement estimate. They serve early floorplanning only.

``make views`` writes the base's views only. The views of ECO 1 and ECO 2 are written from their own
routed databases, and they are to be produced on the release run.

10 Revisions
============

Each revision is listed below with what it changes at the ports and registers. Each engineering change
is a patch to a copy of the base's RTL. The two patches change different files and apply alone or
together. The rules that they add are given in the specification, sections 5, 10 and 16, and in the
interface description, sections 5.1, 7.2, 9 and 10.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - Revision
     - Ports
     - Registers
     - Flops added
   * - base
     - as in the interface description. The picker spreads reads over banks only.
     - IRQ_STATUS and IRQ_ENABLE bit 1 reserved, reading 0
     - none
   * - ECO 1
     - same pins and protocol. Commands are spread over bank groups before banks, so the channel
       controller sees another order.
     - none
     - ``last_bank_valid`` (``clk``, core reset) and ``last_read_bank[3:0]`` (``clk`` through the command
       register's clock gate, no reset)
   * - ECO 2
     - same pins and protocol. ``csr_irq`` also rises for POISON when it is enabled.
     - IRQ_STATUS bit 1 is POISON (R/W1C), set by every return with ``ret_poison`` = 1. IRQ_ENABLE bit 1
       enables it onto ``csr_irq``.
     - ``poison_delayed`` (``clk``, no reset), ``irq_poison`` and ``irq_poison_enable`` (``ctl_clk``,
       control reset)

Each engineering change is made as an edit of the base's routed database that adds or moves at most 400
cells and leaves the clock tree as built. Its new flops join existing clock leaves and scan chains, so
its chains are the base's with those flops added, as its own chain table records.

``make eco1`` and ``make eco2`` apply the two changes to the base's final database. The counts below are
those of the edits on run R7 (run R7-E). The cells that each edit changed are listed below.

========  ===========  =============  ===========  ===============  ===================================
Revision  Cells added  Cells removed  Cells moved  Registers added  Base cells resized
========  ===========  =============  ===========  ===============  ===================================
ECO 1     318          249            14           5                74 to another flavour (same layout
                                                                    and pins), 21 sized up, of which
                                                                    the 14 moved
ECO 2     28           8              0            3                none
========  ===========  =============  ===========  ===============  ===================================

ECO 1's added cells include 24 buffers on its new nets of more than eight loads and three hold buffers.
The new logic is sized on sign-off's view before legalization, with the base's extracted parasitics on
every net that the edit leaves; the combinational base cells on its failing paths may be sized up, and
paths through it that are still short of 20 ps at SS take SLVT flavours, base cells included. After the
route, an endpoint short of 2 ps of hold gets a hold buffer ahead of a pin with setup slack to spare
(Dromedary-GE engineering changes, section Database edit). The nets that an edit touches, those of
sized base cells, and the untouched nets whose wires cross a new or sized cell on M1, V1 or M2, get
new guides from a complete global route, after which every other net gets the base's guides back and
keeps its wires. One
detailed route then runs on the whole database with the fill cells out, as in the flow, and the fill goes
back after it; the held clock nets' non-default rules are off during that route and restored after it,
since the router would otherwise rip up their neighbours over spacings that the base's route drew and
sign-off accepts (Dromedary-GE engineering changes). In run R7-E the routes ended with no violation and
no net without wires: ECO 2 routed its 71 touched and 44 released nets in 13.8 minutes (second attempt),
ECO 1 its 552 and 376 in 22.8 minutes and its three hold buffers in 15.2 more, at 14 threads. Both
sign-offs end SIGNOFF OPEN on their listed setup miss, with port skew passing: the farthest ``clk`` port
register is 30.52 ps (ECO 1) and 32.15 ps (ECO 2) from the mean, whose sign-off figure is 379.4 and
377.7 ps at SS against the base's 377.9 ps (run R7).

Each revision is proved in the steps listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 28 29 29

   * - Step
     - Base
     - ECO 1
     - ECO 2
   * - Testbench
     - ``make bench``, on the base's RTL
     - ``make eco1-bench``, the whole testbench on the patched copy. ``make eco1-bench-fault`` runs it
       on the base's picker, where it must fail.
     - ``make eco2-bench``, the whole testbench on the patched copy. ``make eco2-bench-fault`` runs it
       with the hold of POISON removed, where it must fail.
   * - RTL form
     - none
     - ``make eco1-picker-proof``: k-induction that the picker of the patch, with the last read's bank
       group in a register of its own, gives the same commands as the rule's direct form
       (``eco/eco1/reference.patch``). ``make eco1-picker-proof-fault`` runs it on a mutated register,
       where it must fail.
     - none
   * - Equivalence
     - final netlist against the base's RTL, in sign-off
     - the revision's netlist against the patched RTL, in its sign-off run
     - as for ECO 1
   * - Sign-off
     - the whole sign-off run at the specification's limits
     - a sign-off run of its own at the same limits, with the base's outline, pins and clock tree held
     - as for ECO 1
   * - State
     - run R7 ended SIGNOFF OPEN on its listed setup miss at SS (section 1)
     - run R7-E ended SIGNOFF OPEN on its listed setup miss at SS (-47.3 ps on a path of the base's
       table, 593 endpoints, 5.69 ns); hold passes
     - run R7-E ended SIGNOFF OPEN on its listed setup miss at SS, the base's path (-43.5 ps, 431
       endpoints, 3.85 ns)

``make eco12-bench`` runs the testbench with both changes applied.

================================
Dromedary-GE engineering changes
================================

This folder holds the two functional changes made after the base design froze, one subfolder per
revision. The frozen sources in ``rtl/`` stay as they are, so that the base database can still be
rebuilt. Each revision is built from a copy of the sources in the build folder, to which its patches
are applied with ``patch -p1`` from the root of the copy, in this order:

1. ``rtl.patch``, the change to the design,
2. the revision's testbench patches,
3. the revision's reference-model patches.

Each patch is a unified diff against the frozen sources. The two RTL patches change different files,
so they also apply together, in either order.

The revisions are listed below.

========  ==================================================================================
Folder    Change
========  ==================================================================================
``eco1``  The picker spreads reads over bank groups before banks. While an entry of another
          bank group is pending, no read goes to the bank group of the last read, and the
          first read after a reset is the oldest pending entry. The rule is given in the
          specification, section 5, and the interface description, section 5.1.
``eco2``  A sticky poison status, IRQ_STATUS bit 1, is set by every return with
          ``ret_poison`` = 1 and cleared by writing 1, with its interrupt enable in
          IRQ_ENABLE bit 1. The bit is held on ``ctl_clk``, and the return path holds each
          poisoned return for two ``clk`` cycles so that no return is missed. The rules are
          given in the specification, section 10, and the interface description, sections
          7.2, 9 and 10.
========  ==================================================================================

The testbench of each revision runs on its own patched copy in ``build/ecoN/src``, whose
``design.json`` names the copy's files from the project root. ``make eco1-bench`` and
``make eco2-bench`` run all twelve runs of the revision, and ``make eco12-bench`` runs them with both
revisions applied, ECO 1 first. The targets are kept in ``bench.mk``.

========================  ================================================================================
Patch                     Change
========================  ================================================================================
``eco1/bench.patch``      The picker check of ``make bench`` compares every loaded read with the
                          bank-group rule. The picker run expects that rule's order and refuses two reads
                          in a row to one bank group while another group waits. Two jobs are added, one
                          with every line in the held read's group and one with three groups pending.
                          The cases are read from the folder in ``CASE_DIR``, which the copy's
                          ``design.json`` sets to its own ``tests/cases``, because sign-off runs the
                          bench from the project root.
``eco1/model.patch``      The reference picker follows the bank-group rule, and its worked cases are
                          rewritten for it. The base rule is kept as the fault that the cases must
                          refuse (``make picker-cases-fault``). The picker cases gain the two jobs above.
``eco2/bench.patch``      A model of POISON, from the poisoned returns at the port, the W1C writes and
                          the resets, checks bit 1 of every IRQ_STATUS read and, where asked, ``csr_irq``
                          on every ``ctl_clk`` edge. The limits run adds one poisoned return in
                          mid-traffic on and between ``ctl_clk`` edges, with and without IRQ_ENABLE bit 1,
                          the clears, poisoned and clean stray returns, and a sweep of a poisoned return
                          across the edge of a clear. The reset runs add poisoned returns around each
                          reset and a read of IRQ_STATUS in the first cycle after it.
========================  ================================================================================

Each new check is seen to fail on a bad input. ``make eco1-bench-fault`` runs the ECO 1 testbench on
the base RTL, and ``make eco2-bench-fault`` runs the ECO 2 testbench on its RTL with the hold of
``irq_poison`` removed. Both must fail.

Database edit
=============

Each revision is made from the base's final database in its own build folder, ``build/eco1`` or
``build/eco2``, by the targets below, which ``eco.mk`` keeps. Objects are found by their names in
the netlists and by their connections, and no script names an instance.

====================  ==============================================================================
Target                Step
====================  ==============================================================================
``ecoN-sources``      the patched copy in ``build/ecoN/src``
``ecoN-synth``        the patched RTL synthesized on its own with the flow's settings, and again up
                      to logic mapping with the RTL's names kept (``synth_named.tcl``)
``ecoN-compare``      the patch against the base's synthesized netlist, in ``build/ecoN/compare.txt``
``ecoN-apply``        the patch placed into a copy of the base's final database (``eco_apply.py``)
``ecoN-route``        global route of the touched nets and detailed route of the whole database
                      (``eco_route_whole.py``, run by ``eco_route_run.py``)
``ecoN-hold``         hold buffers where the routed revision holds less than 2 ps at FF or SS
                      (``eco_hold.tcl`` chooses, ``eco_hold_place.py`` places, the route above routes)
``ecoN``              ORFS's final report, netlist, parasitics and GDS of the edited database
``ecoN-signoff``      the whole sign-off of ``signoff/gather_engine_ecoN.toml`` in ``build/signoff/ecoN``
``ecoN-checks``       scan shift, X check, SLVT share, clock skew and idle power of the revision
====================  ==============================================================================

The patch is made of copies of revised cells. Nets that stand for one RTL signal in both netlists
serve as anchors, and where an anchor's function changes, the base net gets a new driver while the
logic behind it stays. Every other revised net is taken from a base net of equal function where
one exists. Candidates are found on random patterns, so ABC's combinational equivalence check then
proves every match and anchor that the patch uses and every endpoint in its fanout. A match that
a check refutes is barred and the patch is built again. The edited database is proved in the same
way against the revised netlist, with ``scan_en`` and ``test_mode`` at 0.

New cells are placed at the mean position of the pins that they connect to, and legalized with
every cell of the base locked but those that the repair sized (below), and one site of padding. The
fill cells are
taken out first and put back wherever no new cell stands, and the gaps beside new cells get new
fill. An added flop joins the clock leaf of the nearest register of its own unit that has the same
clock gates, and enters that register's scan chain just ahead of it, so the chain table of the
revision (``scan_chains_tree.tsv`` in its results) is written again. No clock cell is added, moved
or resized.

Before legalization the new logic's timing is repaired on sign-off's view at the slow corner
(derates and reconvergence removal, the base's constraints), where a new cell lies on a path short
of ``ECO_REPAIR_MARGIN`` (20 ps). Every net whose pins the edit leaves keeps the base's extracted
parasitics (``6_final.spef``), and only the others are estimated from placement: on run R6-E,
estimates of every net read ``cmd_addr[5]`` at -55.5 ps where extraction of the same database gave
-98.1 ps. A new net of more than eight loads gets one buffer for each group of eight loads, by
place; then, with every base cell and every untouched net held by ``dont_touch``, ``repair_timing``
sizes the new cells and changes their threshold flavours. The combinational base cells on the worst
paths through the new logic that still miss the margin (no register, clock gate, clock cell or hold
buffer) are freed next, and ``repair_timing`` sizes them up or changes their flavour: the base sized
them for its own slack, and on ECO 1 a BUFx2 of the base that drives 26 loads of ``cmd_valid`` lies
on the new paths. A sized base cell has new pins, so its nets are routed again, and it is legalized
with the new cells; those that move count as moved cells. Then, on each path through the new logic
still short of the margin, the cell with the longest delay that is not yet SLVT, new or base, takes
its SLVT flavour, round after round, before legalization and again after it. A change of flavour
keeps a cell's layout and pins, so no wire changes. The base cells that change flavour and those
sized are listed in the revision's ``cells.json``. The resizer's own buffering on setup paths is left out, since on ECO 1 it
strung 14 buffers in a row on one net, and ``repair_design`` cannot buffer a net whose loads are
``dont_touch``. The buffers count among the added cells, and the edited database is proved against
the revised netlist after all of it. The sites of removed cells are filled as the gaps beside new
cells are, since a gap in a row breaks its n-well (ECO 1's first LVS on R1 found 3 n-wells without a
tap).

The touched nets, and every untouched net whose wire crosses a new or sized cell on M1, V1 or M2 (it
would short a new pin or block its access), lose their wires and get new guides from a complete global
route, after which every other net's guides are put back as the base left them. (An incremental
global route gave none of ECO 2's 55 touched nets a guide on run R3, so the router never drew them,
and sign-off found each of them open: runs/r3e_eco_revisions.rst.) The fill cells are taken out, since the flow
fills its rows only after its detailed route and the router would read the decap cells' M1
obstructions as violations against the base's wires. The held nets of the clock tree lose their
non-default rules (the tree builder's double spacing) for the route and get them back before the
database is written: read back from the database, their wires break that spacing where they reach
their pins beside a rail (18 nm from the M1 rail, the layer's default spacing), which the base's own
route and sign-off's layout check accept, and in ECO 2's trial on run R3 these rules stood behind
707 of the 711 markers left after two passes. The rule off has a cost: on ECO 1 of run R3-E every
``clk`` register's clock arrived 5.4 to 13.8 ps later than on the base, from more load on the root's
nets, which were not routed again, and port skew failed by 0.37 ps; coupling to new wires drawn at the
default spacing beside them is the inferred cause (runs/r3e_eco_revisions.rst). Keeping the rule on
the root and trunk nets is the next change to try. One detailed route then runs on the whole
database: where nets keep their wires it works incrementally, routing the nets that have none and
ripping up a neighbour only where a violation asks for it. The fill goes back as the edit left it.
A route that stops on a pin for which the router finds no access point (DRT-1231) is run again from
the placed database with that pin's net released too (``eco_route_run.py``, up to four attempts).
The route is accepted only with no violation in the router's report, a guide on every net to be
routed and a wire on every net of two pins or more.

The edit's timing repair sees the slow corner only, and a new register can start or end a hold path
that the base never had: ECO 1's ``last_read_bank``, behind the command register's clock gate, takes
``last_bank`` from the free branch through two gates, and held by -7.5 ps at FF after its first route
(run R6-E2). So the routed revision is extracted and timed at both corners, and each endpoint short
of ``ECO_HOLD_MARGIN`` (2 ps) gets a hold buffer ahead of the input pin on its worst hold path that
lies nearest the endpoint and has at least ``ECO_HOLD_SETUP_ROOM`` (100 ps) of setup slack, grown
through the kit's hold buffers until the endpoint holds 6 ps while that pin keeps 2 ps of setup
slack. The buffers are placed with every other cell locked and routed as the edit is. It is the
base's hold stage (``flow/route_hold.tcl``), except for the choice of pin: the base's buffers stand
at their endpoints, but ECO 1's register takes its new bank, on a path with little setup slack,
through the same last gate as ``last_bank``.
``ECO_ROUTE_MODE = all`` draws every wire again inside the guides instead, as the flow's own detailed
route does, at about the cost of the base's detailed route.

Two earlier ways were tried and dropped, each recorded in ``runs/``: routing the touched nets in
windows with every other wire held, then splicing them into the database, left violations against
held wires that the router did not see (ECO 2 on run P12: 61 in sign-off's routing check) and still
failed routing, DRC and LVS on run R1-E; and a whole detailed route with the fill cells in place and
the touched nets' guides from a complete global route stopped in its third pass on ECO 2 of run R2,
with 718 violations left (201 metal spacings on M1 and 505 on M2 after its second pass), on pins of
untouched nets without an access point (DRT-1231), after 1 h 40 min.
``BASE_RESULTS`` names another
routed run as the base, and a trial of the edit can name an earlier database, chain table and
constraints in ``ECO_BASE_DB``, ``ECO_CHAINS`` and ``ECO_BASE_SDC``.

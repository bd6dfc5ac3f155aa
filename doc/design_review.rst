=========================================
Dromedary-GE gather engine: design review
=========================================

1 Findings
==========

The table below is the result of the review of the plan against the requirements, with one row per
finding, the fix that the specification now holds, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Tag T has 8 hits and its read is issued. The next beat merges 8 more hits onto its line in the
       cycle whose closing edge captures the return of T. The new records reach the macro at the edge
       that reads row T, so stale records are read, 8 lanes go to stale slots and the output stops.
     - high
     - Records are written at the edge after their merge. The return closes its entry at edge 1, and
       merges in that cycle are refused. Records and count are read at edge 2, and the reassembly write
       lands at edge 5 (specification, sections 6.6 and 8).
     - ``+test=review``, merges in the capture cycle and the cycle after. Pipeline model
       (``make model``).
   * - R2
     - A job of count 1. Once its only return is captured no read is in flight, the registered enable
       falls and return stages 2 to 4 lose their clock. The slot is not written and the job does
       not end.
     - high
     - The return gate is enabled while a read is in flight or any return stage is valid. The table and
       ``line_out`` gates also open for the closes, tag frees and lane writes that returns cause
       (specification, section 11).
     - ``+test=review``, a single-index job at the minimum latency and a job followed by idle cycles.
       ``+test=limits``, count 1.
   * - R3
     - Power-up with ``rst_n`` low for 20 cycles and no traffic. Every root gate's enable resets to 0,
       so the flops behind the gates see no edge in reset and keep random values. ``line_tvalid`` rises
       with garbage and the picker issues random commands.
     - high
     - Each root gate's enable is held on while its domain is in reset and for one cycle after
       (specification, section 11).
     - ``+test=reset_core`` and ``+test=reset_ctl``.
   * - R4
     - Base 0x1004 with indices 0, 1, 2 and onwards. Lane 14 of each line meets pair 7, already used in
       the previous output line, so the line was opened again and each beat needed two allocations, at
       3 cycles and 2 reads per line against 2 cycles and 1 read.
     - high
     - A split store in ``line_out`` holds one element per slot and takes one such element per tag
       (specification, section 7). Odd offsets run at 2 cycles and 1 read per line.
     - ``+test=dense`` at even and odd offsets, with cycles per line and read counts from the reference
       model. ``+test=review``.
   * - R5
     - Lane 7 at SS with 5% OCV, 30 ps of uncertainty and scan flops leaves about 815 ps of logic. With
       the work between lanes inside the table cycle, the table path was estimated at 1,020 ps at LVT
       delays and 850 ps all SLVT.
     - high
     - Each result that does not depend on the table's state is computed in ``addr_gen`` the cycle
       before, and ``addr_gen`` splits each beat into requests of at most two lines. ``addr_gen`` and
       ``line_table`` share one root gate, and the table is placed compact (specification, sections 5
       and 14.1). Closed at synthesis with 144.8 ps of slack. The placed figure is in run P3.
     - Run records P2 and P3.
   * - R6
     - Indices a0, b0, a1, b1 over two line-aligned arrays. Both tags take hit k in step and meet in one
       hit macro, so each cycle stops at the second lane, at 16 cycles per line.
     - high
     - Hit k goes to hit macro (k/4 + r) mod 4, with the rotation r chosen at allocation away from the
       other entry. Such streams still read each line twice, and their rate of 3 to 3.5 cycles per
       output line is stated apart from the dense figure (specification, section 14.3).
     - ``+test=review``, two interleaved arrays, with the measured rate against the specification.
   * - R7
     - ``rst_n`` falls 0.3 ns before an edge while ``idx_tvalid`` and a registered ``idx_tready`` are both
       1, and the beat is taken and lost. With ``rst_n`` held low alone, a START is accepted while the
       job logic is in reset.
     - medium
     - Each ready and valid at a domain's ports is forced low from the asynchronous assertion of its
       reset, and a START while the core is in reset answers SLVERR (interface description, sections 6
       and 10).
     - ``+test=reset_core`` and ``+test=reset_ctl``, each reset alone in mid-traffic and an access in
       the first cycle after it.
   * - R8
     - Position 0 reads element y, positions 1 to 511 read element x and position 512 reads y. New
       entries for x fill the table, and the entry for y is replaced while its read is in flight,
       although closed entries for x remain. y is read again.
     - medium
     - A new entry takes an invalid entry first, then an issued and closed one, and only then the oldest
       issued open entry (specification, section 6.3).
     - ``+test=review``, with the read count from the reference model.
   * - R9
     - Indices 0 to 7, 16 to 23, 0 to 7, 16 to 23 at an aligned base. In the second output line both
       lines come back to lane pairs used in the first, so each line is read twice.
     - medium
     - Partial. The split store takes one such element per tag. Beyond that a tag cannot be written in
       two passes, because each reassembly macro writes one row per cycle, the return cannot be stalled
       and the write must land within 5 cycles. The merge limit is stated in the specification, section
       7, and the README lists it as a known limit.
     - ``+test=review``, with the read count from the reference model.
   * - R10
     - The first synthesis gives 47,000 cells at depth 32, and depth 40 is chosen only to approach
       52,000, adding about 3,700 cells and lengthening the table path.
     - medium
     - None to the range. It trades size against merge and reorder reach, so the depth is still set
       nearest 52,000, but only at a depth where the table cycle closes. At 32 entries the design had
       68,105 cells, so the depth is now 24, with 63,795 cells in flat synthesis (specification,
       section 1). The reference model and the bench's cases take the depth as a parameter.
     - Run records P2, P3 and P5.

The review found the pin counts per edge, the macro area and core size, the dense and scattered rates,
the window and tag coverage of the round trip, the port budgets, the idle power and static drop plans,
the address wrap and the room for both engineering changes sound.

2 Second review
===============

A second review of the plan against the requirements found the five cases below. Each was run on the
design as it stood, and the table gives the result and the test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``cmd_ready`` is held low. Sixteen hits fill entry E of line L, the next index of L opens a new
       entry and closes E before its read is issued, and a new entry for line M then takes E's place.
       E's read is lost, its slot is never written and the engine stops.
     - high
     - None needed. An entry whose read is not issued is never a victim, closed or not (specification,
       section 6.3), so input stalls until the picker can issue. A copy of the design that allows such
       a victim hangs in this test.
     - ``+test=pressure``, closes by count and by a lane-pair conflict with ``cmd_ready`` low until the
       table is full of pending entries, with read counts from the reference model.
   * - S2
     - A transpose, where position p reads line p mod 16 at element p/16. The 64 indices touch 16 lines
       with four hits each, so 16 reads are due, but each line comes back to the same lane pair in
       slots 1 to 3, so the lane-pair rule gives 61 reads.
     - high
     - Fixed. Elements of a lane pair in a further output line wait in the deferral store of the
       specification, section 7, with room reserved at merge, and drain into their macro in free
       cycles. Section 3 of this document reviews the change. The transpose makes 16 reads and the
       case of two interleaved lines 2.
     - ``+test=review`` checks the transpose's 16 reads and the interleaved lines' 2 against the
       reference model. ``model/merge_reach.py`` compares the design's counts with the requirement's
       (``make merge-reach``).
   * - S3
     - Position 0 reads element 3 of line L and position 16 reads element 9 of L while the entry is
       open. Both need crossbar lane 0 of the same return, one for macro 0 and one for the split store.
     - high
     - None needed. The split element has a 16-to-1 selector of its own in ``return_path``, with its
       slot, lane and offset decoded apart from the lane records (specification, section 8).
     - ``+test=review``, the case at lanes 0 and 0, 15 and 14, and 5 and 5, every lane checked.
   * - S4
     - ``rst_n`` falls just before a ``clk`` edge while the fabric is transferring. The ready and valid
       outputs were forced low straight from the reset input, so they changed inside the setup window
       of the neighbours' flops, and ``ctl_rst_n`` did the same on the shared control bus.
     - high
     - Fixed. Each reset is synchronized on assertion as well as release, and the port forcing and the
       core-in-reset status come from the synchronized resets only. The outputs fall after the second
       edge that samples the reset low, with the logic's reset at the third (interface description,
       section 10).
     - ``+test=reset_core`` and ``+test=reset_ctl`` assert the reset away from an edge in mid-traffic
       and fail on any output that changes between edges. Both failed on the earlier design.
   * - S5
     - Job 1 takes its last index beat while most of its 32 lines wait for the channel, and
       ``idx_in``'s root gate closes. Slots given back later are lost, and a third job stalls.
     - high
     - None needed. The gate's enable includes the busy state of the job, which falls only with the
       acceptance of the last line, and every slot return comes while it is high (specification,
       section 11).
     - ``+test=pressure``, a slow 32-line job, two short jobs and then a job that needs the whole
       window, with read counts from the reference model.

3 Review of the deferral store
==============================

Finding S2 led to the deferral store of the specification, section 7, which replaces the split store of
finding R4 and the merge limit of findings R9 and S2. The changed plan was reviewed against the
requirements by working the cases below through the merge rules, the return schedule and the drain
cycle by cycle, and by recomputing its budgets.

3.1 Cases worked through
------------------------

Transpose (position p reads line p mod 16 at element p/16, 64 indices, base 0x70000). Output line 0
opens sixteen entries, tags 0 to 15, one allocation per cycle. In output line 1, lane L reads offset 1 of
line L again, and pair L/2 is already used in slot 0, so rule 3 defers the hit into bank (1 + L) mod 8.
The requests hold lanes 2j and 2j+1, whose banks differ, so no lane waits. Output lines 2 and 3 do the
same with offsets 2 and 3. The job makes 16 reads and reserves 48 elements, 6 in each bank. The return
of tag L has hit 0 for its macro and hits 1 to 3 at fold positions 1 to 3, which the rotation by L mod 8
puts into three different banks at edge 4. The drains write them into macro L/2 in the cycles between
returns, and slots 1 to 3 complete once the 16 elements of each have been drained.

Indices 0 to 7, 16 to 23, 0 to 7, 16 to 23 at base 0. Beats 0 and 1 open lines 0 and 1 in slot 0. Beats 2
and 3 come back to the same lanes in slot 1 and defer offsets 0 to 7 of each line, line 0 into banks 0
to 7 and line 1 into banks 1 to 7 and 0. Two reads, sixteen deferred elements, two in each bank.

Two interleaved line-aligned streams (a at 0x20000, b at 0x24000). Lines A_k and B_k lie 256 lines
apart and have the same low bits. Beat 4k opens both and takes two cycles, beat 4k+1 takes one, and beats
4k+2 and 4k+3 defer all their lanes, lane 2j of A_k and lane 2j+1 of B_k into the same bank. Each such
pair is taken in one cycle while the bank holds at most 6 (finding D1), so four beats take five cycles,
2.5 cycles per output line with one read per line. With no return before the last index, each bank fills
by two per line pair, and the fifth line pair of each stream is read twice. The store thus covers 128
indices ahead of the drains.

Dense at base 0x1004. Lane 14 of each output line defers offset 15 into bank (15 + L) mod 8. A slot holds
one deferred element, so at most 64 are reserved, from 64 consecutive lines, exactly 8 in each bank, and
the stream is never refused whatever the round trip (finding D2). The returns arrive every other cycle on
average, and the first form of the plan relied on each deferred element draining in the cycle after its
return. Finding D7 shows that this fails when returns come out of order.

A full table. With ``cmd_ready`` held low, 24 entries fill with pending reads and reservations. A later
conflict that the store refuses opens a new entry, which needs a victim, and an entry that is not issued
is never a victim, so input stalls until the picker can issue (as in finding S1). A replaced entry takes
its deferred set with it, and its reservations stay until its elements are drained. No new case arises.

A deferral store that fills. The interleaved streams of 512 indices with no return fill all eight banks
after 128 indices, and every later deferral is refused, giving 56 reads against the required 32. Nothing
waits on the store: each refused lane opens a new entry.

Back-to-back returns. Returns captured every cycle, each writing macro 0 and deferring an element,
leave no drain cycle. The reservations bound each bank to 8 elements, so the store does not overflow.
The slots of the held elements cannot complete, ``idx_in`` stops within 64 lines, the reads in flight
return, and the drains then write up to eight elements per cycle. The returns are delayed in their
output, never lost.

Reset in the middle. A core reset empties the banks and clears the reserved counts and deferred sets,
and the channel controller drops its reads. A release that is on its way to the table at the reset must
not reach the cleared count (finding D5).

Tag and slot reuse. A tag is freed at edge 2 of its return and can be allocated again at edge 3, while its
deferred elements are still on their way to the store. The elements carry their slot and lane and no
tag, and the new read's records overwrite row T only from the edge after its first merge, so neither
use sees the other. A slot is complete only when its deferred elements have been written, so its line
cannot leave and the slot cannot be reused while any of them waits.

3.2 Budgets
-----------

Cells. The plan estimated about 4,850 added cells: 7,600 for the store, 2,900 for the record decode,
fold and drain load, 1,300 in the table and 350 in ``addr_gen`` and ``hit_store``, less 6,650 for the
split store and its merge in ``line_out`` and 650 for the split element's slice. Hierarchical synthesis
of the RTL gives 8,169 (specification, section 4, and finding D6).

Flops. The store holds 64 elements of 43 bits, 2,752 flops, with 80 more for its pointers. The table adds
192 flops of deferred sets, 64 of banks and repeat bits for the head and waiting requests and 56 for
counts, room bits and releases. About 2,500 flops of the split store and its busy bits go. Unit synthesis counts
13,126 flops against 12,370 before, 756 more (13,158 with the fix of finding D7), which leaves the idle estimate of section 14.6 unchanged.

Merge cycle. Rule 3 reads three registered bits per lane: the repeat bit, the deferred set at bank d and
the room bit at bank d, the last two through an 8-to-1 select on a registered index, as the split store's
busy bit was read by slot. The split hit's choice of the first conflict and the wait of the later line
are gone. The new limit of section 6.4 compares the banks of lanes on different lines and feeds the cut
like the hit-macro test, from registered banks and the lanes' deferral conditions, with no adder in
front, so it is shallower than the hit-macro test. The reserved counts and deferred sets are updated
after the cut by one select per boundary, as the counts and pair sets are.

Return pipeline. The edges do not move: records at edge 2, decode at edge 3, the store's write at edge 4
and the macros' at edge 5. The deferred records are decoded per offset modulo 8 with the same compare and
OR as the lane decode, and the three line bits come from two fixed records. The decode registers gain one
select in front for the drain. Fold and rotation, four levels of 2-to-1 selects, start from the stage-3
register in cycle 4, beside the crossbar.

3.3 Findings
------------

The table below gives the faults that the cases and the synthesis showed in the first form of the
changed plan, each with the fix that the specification now holds, or the reason for none, and the test
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Two interleaved line-aligned streams with at most one deferred hit per bank per cycle. Lanes 2j
       and 2j+1 of output line 2k+1 read the same offset of lines with the same low bits, so every odd
       lane waited. Four beats took 13 cycles, 6.5 cycles per output line.
     - high
     - Two deferred hits of one cycle share a bank while its count is at most 6 at the start of the
       cycle, and the later lane waits otherwise. The room test stays exact, so the read count does not
       depend on cycles (specification, section 6.4). Four beats take five cycles.
     - ``+test=review``, two interleaved arrays, with read count and rate against the specification.
   * - D2
     - A bank that also depends on higher line bits, chosen to keep such streams apart, for instance
       (o + L + 4·L[8]) mod 8. At base 0x1004 with a long round trip, the 64 reserved lines 0xC1 to
       0x100 put 9 elements in bank 3, and the ninth line was read twice.
     - high
     - The bank is (o + L) mod 8, which spreads any 64 consecutive lines exactly 8 to a bank, and the
       bank depth is 8 (specification, section 7.5).
     - ``+test=dense`` at an odd offset with the channel's longest latency, with the read count from
       the reference model.
   * - D3
     - The transpose job. Its last return leaves deferred elements in the store with no read in flight,
       the return stages empty, the return gate closes and the elements never drain. Slots 1 to 3 never
       complete and the job hangs.
     - high
     - The return gate also opens while the store holds an element, and the drain's writes keep the
       table gate open for the releases (specification, section 11).
     - ``+test=review``, the transpose as the last job, followed by idle cycles.
   * - D4
     - The transpose with line 3 poisoned. A drain writes element 1 of line 3 (slot 1, bank 4) and
       element 2 of line 4 (slot 2, bank 6) together, and ``line_out`` applies one poison bit to every
       slot written in that cycle, so slot 2 was marked poisoned.
     - medium
     - A drain takes only heads that carry the poison bit of the lowest bank's head (specification,
       section 7.3).
     - ``+test=review``, the transpose with a poisoned line, checking ``line_tuser`` of every line.
   * - D5
     - A core reset of one cycle at the edge after a drain. The count of the drained bank is cleared,
       and the release that was on its way to the table then takes it below zero, to 15 in four bits.
       The bank never shows room again, and every later deferral into it is refused.
     - medium
     - The release flops are control state and take the reset, like the counts (specification,
       sections 7.3 and 10.2).
     - ``+test=reset_core``, a reset during drains followed by the transpose, with its read count from
       the reference model.
   * - D6
     - Hierarchical synthesis of the RTL with the store gives 81,058 cells against 72,889 before it,
       8,169 added against the target of about 5,000. ``defer_store`` alone takes 12,059, of which
       2,832 are flops and most of the rest the head select of its banks. The units' area rises by
       933 µm² (7.4%), which would put the held outline of the specification, section 14.7, near 49%
       utilization against the 46% start.
     - medium
     - Open. The 64 elements are set by the dense stream at an odd offset, whose one read per line is
       a requirement for any round trip of the window. Banks of 7 would save about 1,500 cells and keep
       it up to a round trip of about 100 cycles, banks of 6 about 3,000 cells and 86 cycles. With the
       fix of finding D7 the store adds 8,534 cells.
     - ``make synth-units``, the specification, section 4.
   * - D7
     - The bench's dense run at base 0x380004 (4,096 indices, odd element offset) with returns 40 to 100
       cycles after their commands, in random order. Macro 7 took the return's write of lane 15 and the
       drain's write of lane 14 in every output line, and the drain runs only in cycles without a return
       in decode. Bunched returns left the drain behind, the oldest slot waited and the window stopped the
       input: 2.188 cycles per line at seed 1 and 2.16 to 2.30 over seeds 1, 2, 3, 5, 6 and 7, against
       2.0. Seeds 4 and 8 stopped earlier, with 258 reads where the model gives 257 for the 4,096-index
       job at offset 1 and 20 to 60 cycles, whose cause was not traced.
     - high
     - ``line_out`` takes the last missing element of the oldest slot from the store with the macro read,
       so the straddling element needs no macro write. The banks keep a valid bit per entry and offer an
       element of the oldest slot first, and the drain leaves alone the element offered to ``line_out``
       (specification, sections 7.4 and 7.7). Merge rules, reservations and read counts do not change.
       The run gives 1.95 to 2.06 cycles per line over seeds 1 to 40, and the 258 reads no longer occur
       on seeds 1 to 40. The fix adds 571 cells (2,090 in ``line_out``, 1,519 fewer in ``defer_store``)
       and leaves the table alone. Bringing back the split store of finding R4 for the first conflicting
       hit was set aside. Its 64 elements cost about 9,400 cells in ``line_out`` and the crossbar, against
       about 6,000 saved with banks of 4, and its rule would join rule 3 in the table's merge cycle.
     - ``+test=dense``, the odd offset with returns 40 to 100 cycles after their commands, at most 2.1
       cycles per line, and its read counts from the reference model. A copy of the design whose drain
       may take the element offered to ``line_out`` delivers wrong lines in the dense and pressure runs.

The review found the bank spread of the three cases of the requirements, the store sizes, the absence
of any wait of the table on the store, the drain's progress under back-to-back returns, reset, and tag
and slot reuse sound. The pipeline model of the specification, section 15, does not cover the store.

4 Read picker and the first engineering change
==============================================

The picker of the frozen RTL was compared with the first engineering change of the requirements, which
forbids two reads in a row to one bank group while another group has a ready entry. The table below
gives the fault found, its fix and the tests that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Two pending entries, the older in bank group 1, which is the group of the last read, and a younger
       one in group 2 (lines 0x40005 and 0x40002 behind a held read of line 0x40001). The base as
       required may issue the older one, but the picker took the oldest entry whose bank group differed
       from the last read's and always issued the younger one. It already applied the rule of the first
       engineering change, so that change would have changed nothing on the base.
     - medium
     - Fixed by commit bd01807. The picker takes the oldest pending entry whose bank differs from that of
       the last read issued or held, else the oldest, and does not consider bank groups (specification,
       section 5, and interface description, section 5.1).
     - ``+test=picker``, two jobs that issue a second read to the held read's bank group while group 2
       waits, in the bank rule's order, and 46 that place the oldest line in the held read's bank in each
       table entry in turn. The picker check of ``make bench`` (``tb/picker_check.sv``)
       compares every read loaded into the command register in every run with the rule. Worked cases of
       the reference model (``make picker-cases``). Built with the earlier picker, the bench fails the
       check in the scatter, pressure, both random and the picker runs, and the picker run fails at the
       ports without the check.

5 Clock distribution
====================

The clock distribution of specification section 11.2 and the clock share of the cycle budget in section
14.1 were reviewed against the requirements and the tree trials T5 to T7 on run P9's placement. The
findings are given below with their fixes and the checks or runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - A fine gate's own branch puts the gate 110 to 130 ps ahead of its registers (gate ``_125331_`` of
       the 520 return-port flops drives its output at 260.9 ps in trial T7c, its flops arrive at 367 to
       385 ps). An enable launched at the mean and captured at that gate has about 695 ps less the gate's
       setup, while the cycle budget gave every flop-to-flop path 786 ps and had no row for enables. Trial
       T1 and run P8 already showed enable paths among the worst endpoints.
     - high
     - Section 14.1 now has a row for a fine gate's enable, 664 ps after a 130 ps gate lead. The flow
       repairs setup at every gate's ``ENA`` with the registers (``penalty_timing`` takes the gates'
       enable pins as endpoints), and sign-off times the gates. A tree-stage report of the worst enable
       slack by unit is not written yet.
     - Setup slack of sign-off's ``slack`` item on the routed run; the tree stage's repair log.
   * - K2
     - The 45 ps clock share assumed that every pair of branches shares about 100 ps of tree. The 15
       free-clock registers that the builder hangs on a buffer chain from the clock port (``ret0_valid``,
       ``cmd_valid_q``, the enable flops) share nothing with the other branches: ``ret0_valid`` at 383.1
       ps into a table flop at 349 ps is charged 1.05 × 383.1 − 0.95 × 349 = 70.7 ps. Paths between
       ``clk`` and ``ctl_clk`` share no tree either, since ``ctl_clk`` is balanced to the mean of all
       ``clk`` flops, not to the crossing registers (run P9: ``start_req`` at 488.0 ps and ``job_pending``
       at 527.9 ps, about 91 ps of clock charge). The register-file rows left out the 100 ps lead of their
       branch, and 0.05 × 640 is 32 ps, not 30.
     - high
     - Section 14.1 is derived again by class: 47 ps for registers below the shared top, 57 ps where the
       ends share no tree (the port's own chain, ``clk`` to ``ctl_clk``), the gate lead for enables, and
       the register files' lead in their rows. Balancing ``ctl_clk`` at the crossing registers and taking
       the port chain's registers onto the shared top are not done; their paths are held to 57 ps.
     - The clock skew check (``make clock-skew``) judges every flop-to-flop path of both clocks against
       57 ps.
   * - K3
     - The clock skew check read the late arrival at both ends, 1.05 × (L − C), so the ``ret0_valid``
       path above read 35.7 ps against its real 70.7 ps. Its insertion figure is taken with the late
       derate, so trial T7c's latest register, 412.5 ps nominal, would read about 433 ps against a 420 ps
       target derived from nominal lengths.
     - medium
     - The check now takes each path end's own clock skew (late launch less early capture less the
       credit of the common part) and judges insertion with the derate against 440 ps, which section
       14.1 states as 420 ps nominal.
     - ``make clock-skew`` on run P9's final database (fails on all three figures) and on the routed
       run of the new tree.
   * - K4
     - Branches that arrive late are left as built, and the spread of branch means hides them: fine gate
       ``_125358_`` (``cmd_addr``, ``cmd_tag``, ``issue_entry``, 59 flops) arrives at 409.5 to 412.5 ps
       against a mean of 369.8 ps in trial T7c, 64 ps against the earliest table flops, and the free
       branch's mean still differs from the others by 11 ps. ``cmd_addr`` and ``cmd_tag`` are port
       registers, 41 ps after the mean before routing.
     - medium
     - The per-path figure of K3 catches such paths, and the check prints the earliest and latest gate
       groups, fine gates included. The routed repair moves whole root-gate branches by flavour towards
       each other (run R7: spread 13.57 ps); pulling a late fine-gate group in, or delaying the rest of
       its branch, is not implemented and stays open.
     - ``make clock-skew``; sign-off's port skew figure (``clocks`` item).
   * - K5
     - The trials that moved the gates before the tree (T7a, T7b, T7d) ended with the gates where the
       builder put them, (153.6, 46.4) µm for the return gate in every resized trial, so their identical
       arrivals compared identical layouts and proved nothing. ``enable_return`` stands about 116 µm from
       its gate, where the text said the enables stand beside their gates.
     - low
     - The claim is withdrawn. Section 11.2 now says that the builder places the gates and where the
       enables stand. The enable path is timed as in K1; no check of the distance is written.
     - Sign-off's setup slack at the gates' enable pins.

6 Returns after the freeze
==========================

A return captured at the edge that accepts its own tag's command was found to act on the table after
the freeze. The finding, its fix and its test are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - One line L in two beats with ``cmd_ready`` low. The read of L is accepted at edge A, and a return
       with its tag is captured at A. The return is dropped and counted in DROPPED, but the entry's
       issued bit was set at A, so in the next cycle the return closed the entry and refused merges onto
       it. The second beat then opened a new read of L, and the line was read twice.
     - medium
     - Fixed. The return port marks a return captured at the edge that accepts its tag's command as a
       stray (``ret0_live`` low), and the entry close and the merge refusal act only on a return that is
       not a stray, as the in-flight test that drops and counts it does (specification, section 6.6).
       They skip that test's in-flight lookup, which is true for any open, issued entry, because the
       lookup put them on the table's critical path (run R4). The stray compare is made ahead of the
       port register, since after it the compare lay on that path too (run R5). A dropped return frees
       no tag, closes no entry and refuses no merge.
     - ``+test=stray_return``, and item F1 at the end of ``+test=review``: six lines at random, the second
       beat taken at edge A + 20 and at A - 1 to A - 5, each checking one command for L and DROPPED = 1.
       It fails on the earlier table (A + 20, A - 1 to A - 3), with the close alone ungated (A + 20,
       A - 1, A - 2) and with the refusal alone ungated (A - 3). The same runs then take a stray with the
       tag of a command that ``cmd_ready`` still holds, accepted four edges after the stray: two lines
       with four lanes each in three beats, the third beat taken at A - 1 to A - 6, each checking one
       command per line and DROPPED = 1. With a line's issued bit set whenever the line takes no new
       entry (``make table-bench-fault``), the stray refuses the merge and the run fails at A - 3 with
       three commands at the ports, on the files of sign-off's bench item. In both sets the stray
       carries the tag of the request's first line, so the refusal of a request's second line is not
       exercised. The table check of ``make bench`` (``tb/table_check.sv``) fails any run in which a
       close or refusal acts on a return that is not in flight; with the earlier gating it fails the
       review and stray_return runs, and with the issued-bit fault it fails the stray_return run at
       A - 2 of the second set.

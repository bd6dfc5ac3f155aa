===========================================
Dromedary-GE gather engine: specification
===========================================

1 Design
========

Dromedary-GE is the indexed gather engine of an HBM3E base die. The die carries sixteen engines, one per
channel. Software writes a base address and an index count over the control port and then streams 32-bit
indices, eight per beat. For each index the engine reads the 32-bit element at the base address plus four
times the index, and it returns the elements in index order as 64-byte lines of 16 elements.

Reads are made per 64-byte line, not per element. Indices are scaled into line addresses, and an
open-line table merges every index whose line already has a read under way, so that one line read serves
up to 16 indices. A bank-aware picker sends the pending reads to the channel controller out of order. For
each read tag, the output position and element offset of each of its hits are kept in four hit-record
macros. When a line returns, its records are read, a 16-by-16 element crossbar puts each element into its
lane, and the elements are written into a reassembly buffer of 64 output lines held in eight macros.
Each macro holds one lane pair and writes one row per cycle, so the elements that a read has for a lane
pair in a second output line pass through a deferral store of 64 elements beside the macros, which lets
one read serve indices of the same lanes in several output lines. Completed lines leave in order, and the
last element of a line that still waits in the store is taken with the line's macro read.

The block is one flat level, ``gather_engine``, in ASAP7 at 1.0 GHz. Its main figures are listed below.

=========================  ==========================================================================
Figure                     Value
=========================  ==========================================================================
Core clock                 ``clk``, 1.0 GHz
Control clock              ``ctl_clk``, 500 MHz, ``clk`` divided by two outside the block
Index input                8 indices per cycle
Output, dense indices      one 64-byte line every 2 cycles
Reads, scattered indices   one per cycle, the channel's 64 GB/s
Reads in flight            128 tags
Open-line table            24 entries (``TABLE_DEPTH``), 24 to 40 accepted
Reassembly window          64 output lines
Memories                   four fakeregfile_128x64 and eight fakeregfile_64x64 macros
Deferral store             8 banks of 8 elements, in flops
Standard cells             about 72,000 planned: 71,964 in flat synthesis (run P11). The estimate of
                           52,000 left out the deferral store (8,534 cells) and a table of 24 entries
=========================  ==========================================================================

The planned size is corrected to about 72,000 cells. The deferral store, added to reach the merge reach
of section 7.5, brings 8,534 cells (section 4), and the lowest accepted table depth still leaves the
design 23% above the estimate without it. Neither is padded nor cut to meet a number.

``TABLE_DEPTH`` is the only sizing parameter and moves the size most. The picker chooses among the
table's pending entries, and its reorder reach follows the depth, as does the merge reach. The depth is
to be set within the accepted range to bring the cell count nearest 52,000, as long as the table cycle
still closes at that depth. No logic is added to reach a size.

The depth is set to 24. Flat synthesis gives 68,105 cells at a depth of 32 (run P3) and 63,795 at 24,
which is still 23% above the estimate. Every depth in the accepted range therefore lies above 52,000, and
the lowest comes nearest. The table cycle does not lengthen as the depth falls, because every compare,
priority and select tree of the table spans fewer entries.

2 Interfaces
============

Port names carry the prefix of their interface. The interfaces are summarized below. Each port, register
and transfer rule is given in the interface description.

=========  =========================================  ================  ===========  ====
Prefix     Interface                                  Edge              Clock        Pins
=========  =========================================  ================  ===========  ====
``idx_``   AXI4-Stream index input, 256 bits          north, west half  ``clk``      258
``line_``  AXI4-Stream line output, 512 bits          north, east half  ``clk``      580
``cmd_``   read command to the channel controller     south, west half  ``clk``      37
``ret_``   tagged return, cannot be stalled           south, east half  ``clk``      521
``csr_``   AXI4-Lite control, 32 bits, and interrupt  west              ``ctl_clk``  99
none       clocks, resets, test and scan              west                           24
=========  =========================================  ================  ===========  ====

The north edge carries 838 pins, the south edge 558 and the west edge 123. The east edge has no pins.

3 Data and numbering
====================

A job has a base byte address B (34 bits, word aligned) and a count N. Position p (0 to N-1) takes index
number p of the stream, counted from 0. The quantities derived from it are given below.

==================  ==============================================  ========
Quantity            Definition                                      Range
==================  ==============================================  ========
Element address A   (B + 4 × index) mod 2\ :sup:`34`                34 bits
Line L              A[33:6]                                         28 bits
Offset o            A[5:2], element within the line                 0 to 15
Bank, bank group    L[3:0], L[1:0]                                  16, 4
Deferral bank d     (o + L) mod 8                                   0 to 7
Beat b              p / 8, lanes i = p mod 8 of the beat            
Output line n       p / 16                                          
Lane l              p mod 16                                        0 to 15
Slot s              n mod 64, row of the reassembly macros          0 to 63
Lane pair q         l / 2, also the reassembly macro m              0 to 7
Hit k               count of the entry before the hit               0 to 15
==================  ==============================================  ========

A beat carries positions 8b to 8b+7, which always fall in one output line, in its lower half (b even) or
upper half (b odd). Consecutive lines rotate through the four bank groups.

The reassembly window holds 64 output lines, and ``idx_in`` applies it at the port. A beat of output
line n is taken only while n is below ``lines_sent`` + 64, where ``lines_sent`` counts the lines of the
job accepted at the output. Line n keeps slot s until it has been accepted.

4 Units
=======

The units are listed below in data-flow order. Each unit has three cell counts at a table depth of 24:
the count from one hierarchical synthesis of all units with the deferral store, the count from the same
synthesis of the design before it, and the planning estimate.

=================  ===========================================================  =======================  ===========  ======  ========
Unit               Function                                                     Main state               Synthesized  Before  Estimate
=================  ===========================================================  =======================  ===========  ======  ========
``idx_in``         index skid buffer, job sequencing, slot assignment, window   2 × 256 bits             1,829        1,851   2,000
``addr_gen``       element and line addresses, two-line requests, deferral      8 × 34 bits, two stages  5,797        4,965   4,000
                   banks and repeat bits
``line_table``     open-line table, merge, allocation, tags, reserved counts    entries, 128 tags        27,367       25,125  14,000
``read_picker``    bank-aware choice, command register                          command, last bank       2,820        3,248   2,500
``hit_store``      four hit-record macros, record placement                     4 macros                 2,409        2,140   3,000
``return_path``    return port, record decode, fold, drain loading,             4 stages of 512 bits     9,690        7,257   9,000
                   reassembly write registers
``defer_store``    deferral store, rotation, slot search, drain choice          8 × 8 elements           10,540               7,600
``lane_crossbar``  16 × 16 element crossbar, one slice per lane pair                                     10,488       11,098  8,000
``line_buffer``    eight reassembly macros                                      8 macros                                      1,000
``line_out``       lane-written bits, in-order drain, element from the store,   64 × 16 bits             9,636        16,358  9,000
                   output skid
``ctl_regs``       AXI4-Lite slave, registers, interrupt, start handshake                                805          805     2,000
=================  ===========================================================  =======================  ===========  ======  ========

The hierarchical run gives no figure for ``line_buffer``, which holds only the macros. Because the units
are synthesized apart, their counts add up to 81,423 with the 42 cells of the top level (72,889 before
the store), and not to the flat count of section 1. ``line_table`` is about twice its estimate and
accounts for most of the excess over the plan.

The deferral store adds 8,534 cells in this synthesis, against 4,850 estimated for it and a target of
about 5,000. ``idx_in`` and ``read_picker`` did not change and differ by 22 and 428 cells between the two
runs, and ``addr_gen`` by 206 cells between two runs of the same RTL, which is the spread of the mapping.
Most of the excess is in ``defer_store``: its 2,816 flops come with about 7,700 cells of logic, mostly
the select of the offered element of 43 bits in each bank, the 64 slot compares and the rotation.
``line_out`` is 6,722 cells smaller than with the split store, and 2,090 larger than without the
element that it takes from the store, which costs a register of the element and a select of 512 bits at
the output. ``lane_crossbar`` loses 610 cells with the split element's slice.

5 Forward pipeline
==================

An index group passes the stages below. Edge 0 is the edge at which the beat is taken at the port, and
the later edges apply when nothing stalls.

=====  ===============  =========================================================================
Edge   Unit             Registered at the edge
=====  ===============  =========================================================================
0      ``idx_in``       beat, its slot, half and lane-valid mask
1      ``addr_gen``     element address of each lane
2      ``addr_gen``     line and offset of each lane, request of at most two lines and their
                        lanes, rank of each lane within its line, lane pairs, deferral bank
                        and repeat bit of each lane
3      ``line_table``   request in the head register
4      ``line_table``   entry updates and new entry, hit records for ``hit_store``
5      ``hit_store``    hit records written into the hit macros
6      ``read_picker``  command register loaded with the new entry at the earliest
7      channel          command accepted at the earliest
=====  ===============  =========================================================================

Match, merge and allocation close in one cycle across the whole table, because the next group must see
this group's allocations. ``addr_gen`` splits each beat into requests of at most two lines (section 6.4),
and every entry compares its line with the two lines of the request. Everything that does not depend on
the table's state is computed in ``addr_gen`` the cycle before, so that the table cycle holds only the
compare, the acceptance test per entry, the prefix and the update. A new entry joins the pending set one
cycle after its allocation, so its command can be loaded at edge 6. An index whose beat is taken at edge
e is served by a read whose return is captured at edge c exactly when e + 4 <= c (section 6.6).

A request that arrives while the head request is still being merged waits in a second register of the
table. The entries compare their lines with the request register directly, and the result for a waiting
request is kept in one flop per entry and line, loaded from that compare and rewritten when the entry is
allocated. The choice between the waiting and the arriving request is therefore made after the compare,
so the compare does not wait for the wait flag and its fanout.
``addr_gen`` and ``line_table`` share one root clock gate, so that their flops see no skew from gate to
gate, and the table is placed compact.

Each cycle the table takes the longest prefix of the remaining lanes of the group that obeys the limits
of section 6.4. A group can take several cycles, and each cycle takes at least one lane. The group waits
in the second ``addr_gen`` stage, and the stall reaches ``idx_tready`` through registered stages only.

The picker chooses among the pending entries (valid and not issued). It takes the oldest pending entry
whose bank differs from that of the last read issued or held in the command register, and the oldest
pending entry when there is none. Bank groups are not considered, so two reads in a row may go to
different banks of one group while another group has a pending entry. The command register holds its read until the read is accepted,
and at most one read is issued per cycle. An entry becomes issued, and its tag in flight, at the edge
that accepts its command. The picker keeps the bank of the last issued read (``last_bank``).

In the ECO 1 revision the picker spreads reads over bank groups first and over banks second. The last
read is the read held in the command register, or else the last read accepted since the core reset.
There is none from a reset until the first read after it is loaded, and the reset value of
``last_bank`` (bank 0, group 0) does not count as one. The choice is made in the cycle before the edge
that loads the command register, among the pending entries other than the one held there, and takes
the first of the following that exists:

1. the oldest entry whose bank group differs from that of the last read, whichever group it lies in,
2. the oldest entry whose bank differs from that of the last read, which then lies in the last read's
   group (the base rule),
3. the oldest entry.

Rules 1 and 2 apply only when there is a last read, so the first read after a reset is the oldest
pending entry. The channel controller is reset with the engine and has no earlier command to keep apart
from it. Two reads in a row go to one bank group only when no entry of another group is pending at the
choice of the second. A read held unaccepted stays the last read, nothing is loaded behind it, and the
next read is chosen in the cycle in which it is accepted, among the entries pending then. An entry that
becomes pending at the loading edge is not considered. The picker marks the first accepted command
after a reset in the flop ``last_bank_valid``.

6 Merge and ordering rules
==========================

6.1 Entries
-----------

A table entry holds the state below. Per tag, ``line_table`` also keeps the hit count, the rotation, an
in-flight bit and a free bit in flops, and per deferral bank the number of deferred hits reserved in it
(section 7.2).

==============  ==============================================================
Field           Meaning
==============  ==============================================================
valid           the entry holds a line
open            indices may still merge onto it
issued          its read has been accepted by the channel controller
line            line address L
tag             read tag, 0 to 127
count           hits so far, 0 to 16
cur_slot        slot of the latest normal hit
cur_pairs       lane pairs used in cur_slot
old_pairs       lane pairs used in earlier slots
deferred        deferral banks that hold a deferred hit of the entry, 8 bits
rotation r      first hit macro, 0 to 3
age             allocation order
==============  ==============================================================

6.2 Merge
---------

Lanes of a group are taken in lane order, and each lane sees the state left by the lanes before it, those
of the same cycle included. For a lane with line L, slot s, lane pair q, offset o and deferral bank d, the
rules are as follows.

1. If an entry is valid and open with line L (there is at most one), the conflict bit is old_pairs[q]
   when s equals cur_slot, and old_pairs[q] or cur_pairs[q] otherwise.
2. The lane merges as a normal hit when count is below 16 and there is no conflict. When s differs from
   cur_slot, cur_pairs is added to old_pairs, cur_pairs becomes {q} and cur_slot becomes s. Otherwise q is added
   to cur_pairs. The count increases by one.
3. The lane merges as a deferred hit when count is below 16, there is a conflict, and all of the
   following hold: d is not in the entry's deferred set, no earlier lane of the beat reads line L at an
   offset equal to o modulo 8, and fewer than 8 deferred hits are reserved in bank d, counting those taken
   earlier in the same cycle. d is added to the deferred set, the reserved count of bank d and the count
   increase by one, and the pair sets and cur_slot stay.
4. Otherwise the lane opens a new entry (section 6.3), and the old entry for L is closed.

A normal hit's element is written by its return into its own macro. A deferred hit's element goes
through the deferral store of section 7. ``addr_gen`` gives each lane its deferral bank and a repeat bit,
which is set when an earlier lane of the beat reads the same line at an offset equal modulo 8, so rule 3
tests registered bits only: the repeat bit, the deferred set indexed by d and the room bit of bank d.

A lane that has to wait has no side effect. The old entry for its line is closed only in the cycle in
which the lane is taken.

A return captured at edge 0 closes its entry at edge 1, and a lane decided in the cycle between those
edges does not merge onto that entry. It opens a new entry instead.

6.3 New entries and replacement
-------------------------------

A new entry needs a free tag and a victim entry. Both are chosen from the table as it stands at the start
of the cycle in which the new entry is made. The victim is the first of the following that exists:

1. an invalid entry, lowest index first,
2. an issued and closed entry, lowest index first,
3. the oldest entry that is open and issued.

The open entries of the two lines of the lane's request are never chosen, and an entry that is not
issued is not a victim. Either entry may take hits of the request in the cycle of the allocation, and
keeping both spares the request's later lanes a second read of their lines. The request is cut from its
beat by ``addr_gen`` alone (section 6.4), so the victim, and with it the number of reads, does not depend
on how the request's lanes are spread over cycles. The tag is the lowest-numbered tag that is free at the
start of the cycle. Without a victim or a free tag the lane waits and input stalls. The new entry is
valid, open and not issued, with count 1, cur_slot s, cur_pairs {q}, empty old_pairs and an empty
deferred set.

In the cycle in which a return closes an entry, that entry already ranks as issued and closed for the
victim choice. A new entry allocated into it in that cycle stays open.

All reads of a job have returned before the job's last line leaves. When a job ends every tag is
therefore free, no entry is open or pending and the deferral store is empty, so a START needs no table
clear, and no index shares a read with an earlier job.

6.4 Per-cycle limits
--------------------

``addr_gen`` cuts each beat into requests. A request is the longest run of the beat's remaining lanes,
in lane order, that touches at most two lines, so the cut depends on the beat alone. A beat that touches
three or more lines therefore takes more than one request, and at least one cycle for each.

The limits below cut a request into prefixes, one per cycle. They change cycle counts only, never the
number of reads.

* At most one entry is allocated per cycle.
* At most two distinct entries take hits per cycle, a new entry included. When the open entries of both
  lines of a request take hits, an allocation is left to the lanes of the later line.
* Two hits of one cycle in the same hit macro must have the same tag. The test covers every live lane of
  both lines, as if each lane hit the open entry of its line.
* Two deferred hits of one cycle may share a deferral bank only while that bank's reserved count at the
  start of the cycle is at most 6. Otherwise the later lane waits. The test covers every conflicting lane
  of the other line whose deferral is not excluded by its deferred set or repeat bit.

Within one line of one cycle the repeat bit already keeps deferred hits in distinct banks, so the last
limit concerns lanes of the two lines only. The room test of rule 3 then uses the reserved count at the
start of the cycle, which is exact because at most one earlier deferral of the cycle can share the bank,
and then only when the bank has room for both.

The rotation of a new entry keeps its hits out of the hit macros of the other entry that takes hits in
the same cycle. With m the hit macro of the other entry's next hit, r is (m + 2) mod 4. When the other
entry may reach three macros in the cycle, that is when its count mod 4 plus the lesser of its live lanes
and 16 minus its count is at least 9, r is (m + 3) mod 4 and the new entry takes at most four lane
positions in that cycle. When no open entry takes hits, r is 0.

6.5 Hit records
---------------

Hit k of a tag is stored at row tag of hit macro (k/4 + r) mod 4, in record p = k mod 4, which is bits
[16p+15:16p] of the row. Records are written at the edge after their merge. The record fields are given
below.

=======  ====================================================================
Bits     Field
=======  ====================================================================
15       bit L[k mod 2] of the line
14:9     slot s
8:5      lane l
4:1      offset o
0        deferred hit. Hit 0 is never deferred, and it holds bit L[2] here
=======  ====================================================================

The three low bits of the line, which set the rotation of section 7.1, are thus held in hits 0 and 1,
which every read with a deferred hit has.

6.6 Returns and tags
--------------------

A return of tag T is captured at edge 0. In the next cycle the table checks the in-flight bit of T. A
return whose tag is not in flight is dropped and counted in DROPPED. A known return clears the in-flight
bit and closes the open entry that holds T at edge 1. If that entry has already been replaced or closed
by a conflict, the return closes nothing and its elements are still delivered. The hits merged up to
edge 0 are in the records, and none after it. The records and the count of T are read at edge 2, and T is
freed at the same edge. It can be allocated again at edge 3. A deferred element in the store carries its
own slot and lane and no tag, so the tag can be reused while the element waits.

The channel controller returns no read earlier than four cycles after it accepts the command. A return
captured at the edge that accepts the command of its tag is therefore a stray. It is dropped and counted
in DROPPED like a return whose tag is not in flight, and like such a return it frees no tag, closes no
entry and refuses no merge.

6.7 Output order
----------------

Slot s is complete when each lane that the job has in its line has been written into its reassembly
macro, the lanes of deferred elements included, or when all of them but one have been written and the
deferral store holds an element of slot s (section 7.4). Only the oldest line of the job may leave,
which keeps the lines in order. The slot goes back to ``idx_in`` when its line has been accepted at the
output.

7 Deferral store
================

Each reassembly macro holds one lane pair and writes one row per cycle, and a return can neither be
stalled nor written later than five cycles after its capture. A read's elements for a lane pair in the
output line of the pair's normal hits are written into the macro at edge 5. Its elements for that lane
pair in other output lines, the deferred elements, are written at edge 4 into a deferral store beside the
macros. From there they are written into their macros in later cycles, except the last element of the
oldest slot, which ``line_out`` takes with the macro read of that slot.

7.1 Banks and rotation
----------------------

The store holds eight banks of eight elements in flops. An element holds its 32 data bits, slot, lane and
the poison bit of its return, and each entry has a valid bit. A deferred hit with offset o on line L goes
to bank d = (o + L) mod 8. Rule 3 admits one deferred hit per bank and tag, so a read has at most eight
deferred elements and a return writes at most one element into each bank.

At edge 3 each deferred record of a return is decoded at position o mod 8, with its half o/8, slot and
lane. In cycle 4 the returned line is folded to eight elements, taking element j or j+8 at position j,
and the eight positions are rotated by L mod 8, which moves position j to bank (j + L) mod 8. Every
element of a return is rotated alike, so the store is filled by a fold and a three-level rotator on 256
data bits and 11 control bits, with no selector per bank. At edge 4 each bank writes its element into its
lowest free entry.

Elements leave a bank in any order. Each bank compares the slot of every valid entry with the oldest
slot of ``line_out`` and offers one entry at a time: its lowest entry of the oldest slot if it holds
one, else its lowest valid entry. The drain and ``line_out`` take only offered elements.

The bank follows the line's low bits, so consecutive lines spread their deferred elements over all banks.
The transpose of section 7.5 defers offsets 1, 2 and 3 of sixteen consecutive lines, which puts six
elements in every bank.

7.2 Reservation
---------------

``line_table`` keeps, for each bank, the number of deferred hits merged whose elements have not yet left
the store, and a room bit that is set while that number is below 8. Rule 3 reserves the room at merge,
so every return finds room in the banks of its deferred elements and no return waits. The count rises
at the edge after the merge and falls one edge after the edge at which the store gives up the element.
When a bank is full, a conflicting lane opens a new entry and its line is read again, as rule 4 did for
every conflict before the store. The table never waits for the store.

7.3 Drain
---------

The store drains through the return path's own stages, in every cycle in which no return is decoded
(no known return was captured two edges before). A bank that offers its element to ``line_out`` and
holds no other element of the oldest slot is left out (section 7.4). For each reassembly macro, the
lowest remaining bank whose offered element belongs to that macro's lanes is chosen. All chosen elements
carry the poison bit of the lowest remaining bank's element, and an element with the other bit waits, so
that the write marks poison on the right slots. The chosen elements take
positions 0 to 7 of the stage-3 line register, one per bank, and the stage-3 decode registers are loaded
as for a return, with the bank as the offset of each lane. The crossbar and the write registers then
carry them to the macros one and two edges later, and ``line_out`` sets their lane-written bits and
poison as for any return.

An element leaves its bank at the edge that loads stage 3. Each drain writes at most one element per
macro, and every drain cycle takes the element of the lowest remaining bank, so each drain cycle empties
at least one element while any bank remains.

A core reset empties every bank and clears the reserved counts, the releases on their way to the
table and the deferred sets. The channel controller
drops its outstanding reads at the same reset, so no element arrives for a cleared reservation.

7.4 Oldest slot
---------------

``line_out`` tells the store its oldest slot h, the slot of the next line to leave. The lowest bank
that holds an element of slot h offers it to ``line_out`` as found. Slot h is also complete when exactly
one of its lanes is still to be written and an element of slot h is found. Every element of slot h in the store
is for a lane of slot h that has not been written, so with one lane missing the found element is that
lane's. At the edge at which ``line_out`` reads slot h from the macros, it takes the found element from
its bank and registers its data and poison bit, and the element is put into its lane when the line is
loaded into the output skid. The element leaves the store at that edge and releases its reservation as
a drained element does.

The element is therefore never written into its macro, which matters where a read has elements of one
lane pair in two output lines in every line, as at an odd element offset (section 7.6).

The rules below keep this safe.

* The drain never takes the element offered to ``line_out`` when its bank holds no other element of slot
  h. A drained element reaches its macro two edges after it leaves the store. Had the drain and
  ``line_out`` taken one element at the same edge, its write would land after the line had left and mark
  the lane as written for the next line of the slot.
* When the bank holds a second element of slot h, the slot has two lanes missing and is not complete, so
  ``line_out`` takes nothing and the drain may take the offered element.
* An element of slot h in the store belongs to the line that ``line_out`` reads next. The window admits
  the line 64 lines later, which uses the same slot, only after that line has been accepted, so an
  element of the later line cannot be found in its place.
* Slot h has no element in the store once its line has been read, so a job ends with the store empty.

7.5 Sizes
---------

The bank depth of 8 comes from the dense stream at an odd element offset, which needs a deferred hit in
every output line (section 7.6). A slot holds at most one of them, so at most 64 are reserved at a time.
They belong to 64 consecutive lines, whose low three bits put exactly 8 in each bank. A smaller bank
would make a long round trip reread some of those lines. Eight banks keep the rotation to three levels
and its control in the spare record bits. The 64 elements match the 64 split elements that the store
replaces.

The cases of the requirements give the counts below, from the merge rules taken lane by lane with no
return before the job's last index, at a table depth of 24. The required count is that of the
requirement's rule, an index sharing the read of its line while the line is among the 24 most recently
requested and the read has fewer than 16 hits.

==========================================  ======  ========  ========  ==============
Index stream                                Reads   Required  Deferred  Most in a bank
==========================================  ======  ========  ========  ==============
transpose, p reads line p mod 16,           16      16        48        6
element p/16, 64 indices
0 to 7, 16 to 23, 0 to 7, 16 to 23          2       2         16        2
dense at base 0x1004, 1,024 indices         65      65        63        8
two interleaved dense streams, 128 indices  8       8         64        8
two interleaved dense streams, 512 indices  56      32        64        8
==========================================  ======  ========  ========  ==============

Two interleaved line-aligned dense streams defer eight elements per output line, so the store covers
eight output lines of them ahead of the drains, which is a job of 128 indices when no return comes
first. In a longer job each line is still read once if the elements drain as fast as they are merged. At
2.5 cycles per output line that needs the reservations to be released within about 20 cycles of the
merge, which is a round trip of about 12 cycles. With a longer round trip the lines beyond the store's
reach are read twice, as without the store.

7.6 Dense stream at an odd offset
---------------------------------

With base 0x1004, line k fills lane 15 of output line k-1 and lanes 0 to 14 of output line k, and lane 14
(offset 15) meets pair 7, used in line k-1. Any 16 consecutive lanes that start on an odd lane touch nine
lane pairs, so no mapping of lanes to macros avoids the case. Lane 14 takes a deferred hit in bank
(15 + L) mod 8, and the stream keeps one read per line.

Macro 7 takes one write per output line from the returns, at row k-1 for line k. Written through the
drain, lane 14 would add a second write, and the drain runs only in cycles without a return in decode.
At one return every two cycles that macro would then be exactly busy, and every run of returns closer
together would cost cycles that are not made up. Once lines k and k+1 have returned, lane 14 is the
only lane of its slot still missing, unless the drain has written it in a free cycle, and ``line_out``
takes it from the store with the macro read (section 7.4). The stream therefore keeps the full rate whatever the order of its returns.

7.7 Progress
------------

The store cannot hold up merging, because the table never waits for it. An element can leave in any cycle
without a return in decode, whatever its slot, and writing a slot's row is allowed from its beat's
arrival until its line leaves. The only element that the drain leaves alone is the one offered to
``line_out``, which is the only element of slot h in its bank. The other elements of slot h are drained,
its other lanes arrive with returns that do not depend on the store, and slot h then completes and takes
the element with its macro read as soon as the output skid has room. Every other bank's elements can be
drained, and the withheld bank offers its next element once slot h has left. When returns keep the
decode busy, the oldest slot cannot complete unless only one lane is missing, and ``idx_in`` stops taking
beats within 64 lines. The table then issues its pending reads, the reads in flight return, and the
drains empty the store. Returns captured back to back therefore delay the drain but cannot stop it.

7.8 Merge limit
---------------

The requirements ask for every index to be merged whose line is among the most recently requested ones.
The design meets that except where a read already serves 16 indices, the return of the read has been
captured, the table has replaced the entry, or rule 3 refuses a deferred hit. Rule 3 refuses when the
entry already has a deferred hit in the lane's bank, which limits a read to 8 deferred elements, when an
earlier lane of the beat reads the same line at an offset equal modulo 8, and when the bank is full.

8 Return pipeline
=================

A returned line is written into the reassembly macros at the fifth edge after it is captured, and its
deferred elements into the deferral store at the fourth. The return schedule is given below.

=====  ======================  ==============================================================
Edge   Unit                    Work in the cycle before the edge, registered at the edge
=====  ======================  ==============================================================
0      ``return_path``         port register at the south edge takes valid, tag, data, poison
1      ``line_table``          in-flight check of the tag, close of its entry, refusal of
                               merges onto it, ``ret1_valid`` and ``ret1_tag``
2      ``hit_store``           hit macros read row ``ret1_tag``. The table registers count and
                               rotation of the tag and frees it
3      ``return_path``         records un-rotated and kept for k below the count. Normal hits
                               decoded per output lane (offset, slot) and per reassembly macro
                               (slot, lane mask), deferred hits per offset modulo 8 (half,
                               slot, lane), and L[2:0] taken from hits 0 and 1. In a cycle
                               without a return, loaded from the drain choice instead
4      ``lane_crossbar``       each lane takes its element from the returned line, written into
                               the write registers beside each reassembly macro
4      ``defer_store``         deferred elements folded, rotated and written into their banks
5      ``line_buffer``         macros capture the write. ``line_out`` sets the lane-written bits
                               and the poison of the slots
=====  ======================  ==============================================================

The 512-bit line is carried from the port register through three more stages (edges 1, 2 and 3) beside
the records, so that it reaches the crossbar slices and the fold in cycle 4. Each slice sits next to its
reassembly macro. Per return or drain, each macro writes one row, with a mask for its two lanes. The
stage-3 line register takes the store's drain in its low eight elements when no return is decoded, and
its upper eight elements copy stage 2 in every cycle.

``line_out`` keeps 16 lane-written bits and a poison bit for each slot. When the oldest slot is complete,
it reads the eight macros at that row, no earlier than one edge after the capture of the last write, and
takes the found element of section 7.4 from the store when one lane is missing. It then puts that element
into its lane, sets the lanes beyond the count to zero and loads the result into a registered output
skid. When a
line is accepted, its slot is cleared and ``idx_in`` gets one window credit. After the last line has
been accepted, ``job_done`` ends the job.

9 Memories
==========

All twelve macros are two-port register files of the ASAP7 kit, clocked by ``clk`` at both ports and
placed behind the wrappers ``hit_ram`` and ``line_ram``. The project supplies their behavioural models,
since the kit's models have other ports. A write is masked per bit, and a read is registered and holds
its data while the read enable is low. The design never reads a row at the edge that writes it. The
macros are listed below.

==================  =====  ============  =================================  ==============================
Macro               Count  Size (µm)     Instances                          Use
==================  =====  ============  =================================  ==============================
fakeregfile_128x64  4      8.36 × 33.60  ``u_hit_store.g_ram[j].u_ram``     hit records, row = tag
fakeregfile_64x64   8      8.36 × 28.00  ``u_line_buffer.g_ram[m].u_ram``   lanes 2m and 2m+1, row = slot
==================  =====  ============  =================================  ==============================

The macros cover 2,996 µm². Their only timing view is typical, with a read time of 218 ps and a setup
time of 50 ps. The constraints derate them by 10%, and all timing and power figures through them are
estimates.

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

The clocks are listed below.

===========  ==========  ==========  ============================================
Clock        func        shift       Source
===========  ==========  ==========  ============================================
``clk``      1.0 ns      10 ns       port, core clock
``ctl_clk``  2.0 ns      10 ns       port, ``clk`` divided by two outside the block
===========  ==========  ==========  ============================================

``ctl_clk`` enters as a port because the control bus that serves all sixteen engines runs on it. Its
rising edges are aligned with those of ``clk`` at the ports, and the constraints define it as a clock
generated from ``clk``. Crossings between the two domains are therefore single-cycle paths timed at 1 ns,
with no synchronizer flops. The ``ctl_clk`` tree is balanced to the mean clock arrival of all ``clk``
registers, not to the crossing registers alone (review finding K2).

A START crosses from ``ctl_clk`` to ``clk`` as a four-phase request and acknowledge, and the core's busy
level, its reset state and the DROPPED count cross back as held levels. Neither side depends on which
``clk`` edge coincides with a ``ctl_clk`` edge. BASE and COUNT are copied on ``clk`` when the core takes
the request, and a later register write or a control reset cannot change a running job.

In the ECO 2 revision the poison status (POISON, IRQ_STATUS bit 1) is held on ``ctl_clk`` in the flop
``irq_poison`` of ``ctl_regs``, beside DONE, and IRQ_ENABLE bit 1 in ``irq_poison_enable``. A poisoned
return stands in the return port register for a single ``clk`` cycle, and in half the cases no
``ctl_clk`` edge ends that cycle. ``return_path`` therefore keeps it for a second cycle in the
flop ``poison_delayed`` on the free ``clk`` and sends the OR of the two cycles (``poison_seen``) to
``ctl_regs``. A ``ctl_clk`` edge falls within any two consecutive ``clk`` cycles, so every poisoned
return sets POISON at the first ``ctl_clk`` edge after the edge that captures it, through a
single-cycle crossing like the others. POISON is set in the same way by returns that are dropped.
A poisoned return seen at the edge at which a W1C write of bit 1 takes effect leaves POISON set, as a
job end does for DONE. A sticky bit on ``clk`` would need the extra flop as well, because the clear
from a ``ctl_clk`` write lasts two ``clk`` cycles and would remove a set made in the first of them.

10.2 Resets
-----------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are active low and pass
through a ``reset_sync`` wrapper of two flops per domain (``u_rst_core`` and ``u_rst_ctl``, flops
``stage_one`` and ``stage_two``), which synchronizes assertion as well as release. These four flops have
no reset of their own. All other flops take the synchronized reset synchronously, and only control state
is reset (valid bits, counters, state machines, table valid bits, the free list). Data registers have no
reset. Both clocks must therefore run while a reset is held.

Each ready and valid output is the AND of its flop and the synchronized reset of its domain. The
synchronized reset falls one edge before the logic takes its reset state, so a port closes before the
logic behind it is reset and opens only after the logic has left it. In functional mode the reset ports
reach nothing but the first synchronizer flop of their domain, so no output depends on a reset port
between clock edges, and the handshakes seen by the neighbours change only after clock edges. A unit
whose root gate is closed when the reset arrives takes its reset one edge later, once the held enable
(section 11) has opened the gate. Such a unit is idle, so nothing changes at the ports.

``ctl_regs`` learns the core's reset state from a ``clk`` flop (``core_reset_held``) loaded from the
synchronized core reset. It rises at the edge at which the core's busy level and start handshake are
reset, and it reaches the ``ctl_clk`` logic as a single-cycle timed path like the other crossings of
section 10.1. The control side therefore never sees the core idle and out of reset while it is in reset.

``rst_n`` is shared with the channel controller, which drops its outstanding reads when it is reset. The
timing of each reset in clock edges, and what each reset does alone, are given in the interface
description, section 10.

In the ECO 2 revision ``irq_poison`` and ``irq_poison_enable`` are reset by the control reset only.
``poison_delayed`` has no reset, so that a poisoned return captured just before the core takes its
reset (edges t and t+1) still reaches POISON. It copies the port register's valid flop, which is reset,
so it is 0 one edge after the core's reset state and is known after reset.

10.3 Modes
----------

The modes are listed below.

=========  ===========  =============  ===========================================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ===========================================================
func       0            0              functional, ``clk`` at 1.0 GHz and ``ctl_clk`` at 500 MHz
shift      1            1              scan shift, both clocks at 100 MHz
=========  ===========  =============  ===========================================================

Scan is full. Nine chains are stitched by location after global placement, eight on ``clk`` and one on
``ctl_clk``, and each chain is reordered by clock leaf once the tree is built, so that neighbours in a
chain share a leaf and their hold checks see no difference of branches. ``test_mode`` bypasses the reset synchronizers, whose four flops are the only flops outside
the chains, and ``scan_en`` drives the test enable of all clock gates. With about 13,300 flops on ``clk``
the eight chains hold about 1,700 flops each, and the ``ctl_clk`` chain holds about 160. A full load
therefore takes about 17 µs at 100 MHz.

11 Clock gating and distribution
================================

11.1 Gates
----------

Four root clock gates stand high in the tree, one per group of units. Each is one ICGx1_ASAP7_75t_R
behind the ``clock_gate`` wrapper in the RTL, with its test enable on ``scan_en``. Each enable is a flop on the free
clock, loaded one cycle ahead from the activity below and placed beside its gate, which keeps the enable
path at the gate to a short wire. Each enable is also held on while the core is in reset and for one
cycle after, so that each flop behind a gate sees its synchronous reset. The gates and their enables are
listed below.

=================  ===============================  ===================================================
Gate               Units                            Enabled by
=================  ===============================  ===================================================
``u_cg_idx_in``    ``idx_in``                       start pending, core busy, ``idx_in`` active
``u_cg_table``     ``addr_gen``, ``line_table``     start pending, core busy, unit active, any read in
                                                    flight, ``ret_valid``, any return stage valid
``u_cg_return``    ``return_path``, crossbar,       any read in flight, ``ret_valid``, any return stage
                   ``defer_store``                  valid, an element in the deferral store
``u_cg_line_out``  ``line_out``                     start pending, core busy, any return stage valid,
                                                    ``line_out`` active
=================  ===============================  ===================================================

The return gate stays open while any read is in flight or any return stage holds a return, to avoid
leaving a return inside a stopped stage. It also stays open while the deferral store holds an element,
because the last return of a job can leave deferred elements behind it with no read in flight, and their
drain runs through the return stages. The drain's writes count as return stages, so the table gate stays
open for the release of their reservations. ``line_out`` takes its element from the store on the
return clock, which runs because the store has held that element since at least the edge before, or the
return stage that writes it was valid in the cycle before. The table and ``line_out`` gates also open for the entry closes,
tag frees and lane writes that returns cause. A return is captured no earlier than four cycles after its
command, and the in-flight term has opened the return gate by then.

An enable is registered one cycle ahead and sampled at the gate's next edge, so it still has about 650
ps after the flop's clock-to-output. The enable flops stay on the balanced tree. Clocking them early
instead took that time from the activity logic in front of them, including the path from ``ret_valid``,
and moved their scan neighbours' hold checks by the same amount.

Synthesis adds fine gates (ICGx1) to registers with enables, one for each enable that at least eight flops
share. The picker, the return port register, ``hit_store``, ``line_buffer`` and ``ctl_regs`` are on the
free clocks. The return port's data flops are enabled by ``ret_valid``, and the macros gate themselves
through their enables. SLVT cells are kept to at most 25% of all cells.

11.2 Distribution
-----------------

The tree is built on the placed design from the clock pin on the west edge, about 58 µm from the
south edge in the middle of the control pin group, near the height of the registers' centre. Its top is a root buffer near the centre of the registers and
the first levels of its H-tree, which every register of ``clk`` shares. The root gates and the fine gates
of the free clock hang below that top, and the tree builder gives each gate's branch an H-tree of its own.
It then balances the branches against each other with delay buffers above the gates and balances their
levels. The tree uses BUFx12 and BUFx16f (LVT), and its wires are estimated on M5 and routed on M4 to M7.

Each gate is resized before the tree, the root gates to ICGx4 and the fine gates to ICGx2 (LVT). The
builder pads every branch to the latest one, and in run P9 the ICGx1 gates took 80 to 120 ps at SS to
drive their branches, which set the latest branches and so the insertion of the whole tree.

The builder also places the gates. In the trials with resized gates it put the return gate at (153.6,
46.4) µm whether or not the gate had first been moved to the centroid of its registers, so the moves of
trials T7a, T7b and T7d were undone and those trials say nothing about where a gate should stand. The
enable flops stay where placement puts them, and ``enable_return`` stood about 116 µm from its gate in
trial T7c. The enable path has the whole cycle less the gate's lead (section 14.1), so that distance
costs wire but breaks no budget.

Free-clock registers that hang on no gate (15 in trial T7c, among them ``ret0_valid``, ``cmd_valid_q``
and the enable flops) get a tree of their own from the clock port, delayed by a chain of buffers to the
other branches' latency, and share no part of the tree with them. A fine gate's own branch puts the gate
110 to 130 ps ahead of its registers (trial T7c).

After the tree, each gate of ``clk`` whose flops arrive on average more than 10 ps before the mean of all
``clk`` flops gets BUFx2 delay buffers at its clock input, added one at a time while the next one is
expected to end nearer that mean. Branches that arrive late are left as built there.

Those steps judge the tree on placement estimates. After the detailed route, the routed repair measures
the mean arrival of each root gate's branch, and of the free clock, on the extracted database at SS with
the late derate, and moves whole branches by changing the threshold flavour (SLVT, LVT, RVT) of a root
gate or of a buffer in the chain above it that serves that branch alone. It takes one step at a time, the
latest branch's or the earliest's, whichever leaves the narrower spread, and stops at a spread of 12 ps,
when no step narrows it, or when a step would take setup at SS below -50 ps. No cell below a root gate
changes, so the skew inside each branch stays as built.

The figures below come from trials on run P9's placement (estimated wires, SS, without derates). A
branch is the set of registers below one root gate, and the registers of the free clock count as one
more.

==========================================  ==========  ===========  ============
Tree                                        Insertion   Latest       Spread of
                                            mean (ps)   register     branch means
==========================================  ==========  ===========  ============
stock builder, ICGx1 gates (T5a)            496         541          46 ps
ICGx4 and ICGx2 gates (T5d)                 403         444          27 ps
and level balancing with BUFx16f (T7c)      370         413          11 ps
==========================================  ==========  ===========  ============

The targets that the tree is held to are derived with the cycle budget (section 14.1).

The register files are clocked from a branch of their own that leads the flops' mean arrival by about
100 ps at SS. Their inputs need 50 ps of hold at every corner, while the paths into and out of them have
several hundred picoseconds of setup slack.

12 Floorplan
============

The outline is a 1.5:1 rectangle with its long sides north and south, sized for 46% utilization (section
14.7) and fixed from the first synthesis. It is locked at RTL freeze.

Indices enter at the north-west and lines leave at the north-east. The forward path runs down the west
half to the command pins at the south-west, and the return path runs from the return pins at the
south-east up the east half to the line pins. The regions are listed below.

===============  ========================================================================================
Region           Contents
===============  ========================================================================================
north-west       ``idx_in``, ``addr_gen``, ``idx_`` pins on the west half of the north edge
west centre      ``line_table``, kept compact because its match path is the critical one
centre           four hit macros, pins facing the table
south-west       ``read_picker``, ``cmd_`` pins
south-east       return stages 0 and 1, ``ret_`` pins
north-east       eight reassembly macros in two rows of four, each with its crossbar slice in the
                 channel on its pin side, then ``line_out`` and the ``line_`` pins
west edge        ``csr_`` pins, ``ctl_regs``, clock, reset and test pins near mid-height
===============  ========================================================================================

Macros keep a halo for pin access and hold buffers, and the channels between them get soft blockages.
Signals route on M1 to M7, and pins sit on M4 to M7. The north and south pins use the vertical layers M5
(48 nm pitch) and M7 (64 nm pitch), and the west pins the horizontal layers M4 and M6. The densest group,
580 ``line_`` pins on about 100 µm of the north edge, needs one pin every 173 nm, so alternating M5 and
M7 gives each layer one pin every 346 nm, at least five tracks apart.

13 Power grid
=============

The power grid is built from the layers below.

========  =========================================================================================
Layers    Use
========  =========================================================================================
M1, M2    rails along the standard-cell rows
M5, M6    straps over the rows and the macros, a pair every 5.4 um; over each macro M5 straps every
          1.08 um as well, joined to the macro's M4 supply pins and to the M6 straps
M7        straps every 10.8 um for each net, joining M6 to M8
M8, M9    mesh, whose M9 straps are the block's supply pins
========  =========================================================================================

The macro straps and the M7 pitch come from the drop of the first routed layouts, where the east macros
met one M5 strap a net and VSS reached M7 only 8 to 16 um away.

Static drop must stay within 3% per rail at the sustained workload's power, with each macro taken at 1.2
mW. The analysis runs at the typical corner (0.70 V), so each rail may drop 21 mV. Because the block is
one level, the whole budget lies between the M9 supply pins and the cell rails. The macros draw 14.4 mW,
and the standard cells are estimated at about 20 mW (section 14.6), which puts about 50 mA on each rail.
The grid from the pins to the farthest cell must therefore stay below about 0.4 Ω.

That estimate was low. Sign-off's power analysis of run P9 put the block at 111.52 mW on the testbench's
workload, about 160 mA on each rail at 0.70 V, so the grid must stay below about 0.13 Ω, and P9's grid,
sized to the estimate, dropped 5.51% and 4.12%. The grid of section 13 with M7 straps every 10.8 µm was
sized against the measured current (trial T3). The project's idle-power check read 30.8 mW of standard
cells on the same workload at the same corner, and the two figures have not been reconciled.

14 Budgets
==========

Setup is met at SS, 0.63 V, 100 C with 5% OCV early and late on cells and nets and 30 ps of uncertainty.
Hold is met at SS and FF with 8 ps of uncertainty.

14.1 Cycle timing
-----------------

The time left for logic and wire in each kind of cycle is given below, at library delay after the 5% late
derate. It assumes a scan flop (SDFHx1, LVT) with a clock-to-output time of 73 ps and a setup time of 24
ps at SS, and a clock share that depends on how much of the tree the two ends of a path share.

The clock share is the spread between branches, 15 ps, and what the derates charge on the clock paths
outside the common part: 5% late on the launch side and 5% early on the capture side. The tree of section
11.2 gives three classes, and its latest register stands at most 420 ps from the clock pin (440 ps with
the late derate).

* Registers below the shared top share about 100 ps of tree, so each side has at most 320 ps of its
  own, and the derates charge 0.05 × (320 + 320) = 32 ps. The share is 47 ps.
* Free-clock registers on their own chain from the port, and paths between ``clk`` and ``ctl_clk``,
  share no tree, so the derates charge up to 0.05 × (420 + 420) = 42 ps. The share is 57 ps.
* A clock gate's enable is captured at the gate, which runs ahead of its registers by its own branch,
  up to 130 ps for a fine gate. That lead comes on top of the 47 ps.

The register files' branch leads the flops by 100 ps on purpose (section 11.2), which gives a read 100
ps more and takes 100 ps from a write.

=====================================  =============================================  =========
Path                                   Deductions from the period                     Logic
=====================================  =============================================  =========
flop to flop, ``clk``, shared top      30 uncertainty, 76 clock to output, 24 setup,  784 ps
                                       47 clock
flop to flop, ``clk``, no shared tree  as above, 57 clock                             774 ps
flop to flop, ``clk`` to ``ctl_clk``   as above, 1 ns, 57 clock                       774 ps
flop to flop, ``ctl_clk``              as above, 2 ns, 57 clock                       1,727 ps
flop to fine gate enable               30, 76, 20 latch setup, 47 and 130 gate lead   664 ps
macro read to flop                     30, 240 read (10% derate), 24, 47, 100 lead    723 ps
                                       given
flop to macro input                    30, 76, 55 setup (10% derate), 47, 100 lead    659 ps
                                       taken
=====================================  =============================================  =========

The tree is held to these figures at SS on ``clk`` with extracted parasitics and the derates: the latest
register at most 440 ps from the clock pin, the means of the root gates' branches (the free clock
counting as one) within 15 ps of each other, and no flop-to-flop path charged more than 57 ps by its
clocks, which is its launch clock's late arrival less its capture clock's early arrival less the credit
of their common part.

The table cycle and the record decode of cycle 3, which starts at a macro output, have the least margin.
With the work between lanes of a group kept inside the table cycle, the table path would take about 1,020
ps at the kit's LVT delays, which is why that work is done in ``addr_gen``. In synthesis of commit 5906f56
(run P3) the table cycle arrives at 789.5 ps and closes with 144.8 ps of slack, at SS with the 5% derate
and 30 ps of uncertainty and without wires. The placed slack of each cycle is recorded in the run
records.

The read of the oldest slot in ``line_out`` also depends on the deferral store (section 7.4). Its
completion test waits on 64 slot compares of 6 bits and their OR, beside its own 64-to-1 select of the
lane-written bits, and the read's enable then fans out to the slot state, the macros' read enables and
the store's valid bits. The table cycle does not change with it. No placed or synthesized slack has been
measured for this path yet.

14.2 Port budgets
-----------------

Each port is timed with a BUFx4_ASAP7_75t_R driver and a 4 fF load, and budgets count from the mean clock
arrival at the registers. Each input goes straight into a flop beside its pin and each output comes
straight from one, except the ready inputs, which pass a few gates to flop enables. The budgets below
give the derated time left for the wire and buffers at the pin, after uncertainty, setup or
clock-to-output time, and 15 ps of skew.

=============================  =========  ==========  ===========  ============
Interface                      Period     Outside     Input side   Output side
=============================  =========  ==========  ===========  ============
``idx_``, ``line_``            1,000 ps   500 ps      431 ps       379 ps
``cmd_``, ``ret_``             1,000 ps   400 ps      531 ps       479 ps
``csr_``                       2,000 ps   900 ps      1,031 ps     979 ps
=============================  =========  ==========  ===========  ============

``line_tready`` must reach the enables of the output skid, about 580 flops per register, within 431 ps,
which takes a buffer tree of three or four levels.

14.3 Throughput
---------------

Each cycle the table takes at most one new read and at most one beat, so a stream needs at least two
cycles per output line and at least one cycle per read. The rates that the rules give for the usual index
patterns are listed below, with ``cmd_ready`` and ``line_tready`` held high and the channel's round trip
within the limits of section 14.4.

========================================  ===========  =================  ============
Index pattern                             Indices per  Cycles per         Reads per
                                          cycle        output line        output line
========================================  ===========  =================  ============
dense, base on a line or even offset      8            2                  1
dense, odd element offset                 8            2                  1
scattered, each index in its own line     1            16                 16
stride of 2 elements                      8            2                  2
stride of 4 elements                      4            4                  4
two interleaved dense streams             about 6      about 2.5          1
three interleaved dense streams           about 1.6    about 10 to 11     2 at a round trip of 12 cycles or more
========================================  ===========  =================  ============

A dense stream at an unaligned base needs one read more per job, for its last partial line. Scattered
reads run at one per cycle, which is the channel's 64 bytes per ns. Two interleaved line-aligned streams
read each line once while their deferred elements fit the store (section 7.5). They need two allocations
in every fourth beat, which takes five cycles for four beats, and the rotation of section 6.4 keeps their
hits out of each other's hit macros. Once the store is full their lines are read twice again, at 3 to 3.5
cycles per output line. Three or more interleaved streams are held to two entries per cycle, and a line
of one of three streams has more than eight deferred elements, so it is read twice. At a round trip of 8
cycles each line of three streams is read 3 times, and at 4 cycles 4 times, because its read returns
before its later indices reach the table (interface description, section 8). Their rate stays at about
10 to 11 cycles per line.

The rates given as about, and 3 to 3.5, are estimates from the rules. Only the dense and scattered rates
are limits.

The testbench's workload run measures the dense and scattered rates in steady state
(``dense_cycles_per_line`` at most 2.0, ``scatter_reads_per_cycle`` at least 1.0), and its review run
measures the rate of two interleaved streams. Its dense run measures an odd element offset with returns
40 to 100 cycles after their commands in random order, which must also keep 2 cycles per line. Returns
out of order at the start and end of the measured window cost up to 5% there.

14.4 Window and tags
--------------------

A slot is reused by the line 64 lines later, so at the dense rate the loop through a slot must close
within 128 cycles. The window holds beats back in ``idx_in``, ahead of ``addr_gen``. The loop is made up
as below, R being the channel's round trip from the edge that accepts a command to the edge that captures
its return.

==================================================================  ======
Step                                                                Cycles
==================================================================  ======
first beat of a line into ``addr_gen``, to its command accepted     6
command accepted, to its return captured                            R
return captured, to the reassembly write (section 8)                5
write, to the line accepted (macro read, output skid, handshake)    3
line accepted, to the first beat of line n + 64 into ``addr_gen``   3
==================================================================  ======

The last step takes three cycles because ``line_out`` registers the acceptance before ``idx_in`` counts
it. The loop takes R + 17 cycles, so the window keeps the dense rate for a round trip of up to 111 cycles.
At 112 cycles a line takes 2.016 cycles, and at 114 cycles 2.047. At an element offset other than 0 the
loop can take up to two cycles more, so a dense stream at any base keeps the dense rate for a round trip
of up to 109 cycles. The figures at 112 and 114 cycles are those of an aligned base. At a lower rate the
window covers more.

A tag is taken at its allocation and freed at edge 2 of its return, when its records are read. The free
tag can be allocated again at edge 3, and its command is loaded at edge 5 and accepted at edge 6 at the
earliest, three edges after allocation. Each tag is therefore held for R + 6 cycles. At one read per
cycle the 128 tags cover a round trip of up to 122 cycles, and at 123 cycles they allow 128 reads in 129
cycles. Table entries do not limit scattered traffic, because an entry can be
replaced as soon as it has been issued.

14.5 Return to write
--------------------

A returned line's elements are written into the reassembly macros at the fifth edge after the return
port, as section 8 shows, and its deferred elements into the deferral store at the fourth. Each cycle
added there would add one cycle to the loop of section 14.4. The return port cannot be stalled, the
path takes one return per cycle, and each return writes at most one row per reassembly macro and one
element per store bank. A deferred element reaches its macro in a later cycle without a return in
decode, or leaves with its line when it is the last lane of the oldest slot. A slot that waits for more
than one such element waits for the drain, so a long run of back-to-back returns can lengthen the loop
of that slot but not the write of a return.

14.6 Idle power
---------------

With the clock running and no job, standard-cell power must stay within 15% of the sustained workload's.
The design holds 13,158 flops in unit synthesis, most of them in the table, the return stages, the
deferral store and ``line_out``. All
four root gates are shut when no job runs and no read is in flight, and then only the picker, the enable
flops, the return port's valid flop and ``ctl_regs`` stay clocked, about 300 flops. At the typical corner
a clocked scan flop costs about 0.9 fJ per cycle. All flops clocked at 1.0 GHz would draw about 12 mW,
and the workload's standard cells are estimated at about 20 mW with the clock tree and logic. Idle is
estimated at under 1 mW, about 5% of the workload. Both figures are measured by the power check on the
testbench's workload and idle runs.

14.7 Outline
------------

The core area was sized as (cell area + macro area) / 0.46, with a core of aspect 1.5:1, long sides north
and south. The cell area counts every flop at the area of its scan twin, because every flop is replaced by
a scan flop. On the frozen RTL (run P8, 71,951 cells in flat synthesis) this gave the outline below. The
outline is held from RTL freeze on: ``flow/floorplan.toml`` states the die and the margin, and the
floorplan stage builds it from them and fails above 47% utilization, so a later netlist cannot move it.

========================  ================================
Figure                    Value
========================  ================================
cell area, scan twins     10,921.9 µm²
macro area                2,996.2 µm²
core width × height       213.408 × 142.560 µm
core area                 30,423 µm²
core margin               2.16 µm
die width × height        217.728 × 146.880 µm
utilization at floorplan  45.7%
macro share of core       10%
========================  ================================

Pins need no more than the edge lengths of section 12 on this outline.

15 Protocol models
==================

The read-tag protocol and the table pipeline are model-checked in Murphi (rumur), at the smallest sizes
at which requests collide. ``make model`` runs both models.

The tag protocol model covers tag allocation from the free list, command issue, out-of-order returns,
returns for tags not in flight, tag release after the records are read, and one core reset at any point,
which drops the outstanding reads. Each step is one message or one table step, and a message that a state
does not expect is an error. The controller's minimum of four cycles is kept only as an order. It checks
that a tag belongs to at most one read, that a return serves only the hits of its own tag, and that no
state deadlocks.

The pipeline model steps the table, the hit records, the return stages and the slots one cycle at a time,
with the merge rules, record writes at the edge after the merge, capture at edge 0, close and refusal at
edge 1, record read at edge 2, reassembly write at edge 5, the split store and the in-order drain. The
controller may return a read from the cycle after its command, which covers the four-cycle minimum.

15.1 Results
------------

The results of both models are given below, each run on 4 threads.

====================  ==========  ======  ===========
Model                 States      Result  Run time
====================  ==========  ======  ===========
``tag_protocol``      2,690,688   pass    61 to 69 s
``table_pipeline``    2,024,411   pass    82 to 90 s
====================  ==========  ======  ===========

At their sizes, the models show that:

* no hit-record row is read at the edge at which it is written,
* every lane is written exactly once, with the data of its own line,
* the normal hits of a tag on one lane pair share one slot, and a slot holds at most one split element,
* tags are freed only at edge 2 and never twice, and slots leave in order,
* when a job ends every tag is free and no entry is open or pending,
* a return whose entry was replaced or closed by a conflict closes nothing and still delivers,
* every job drains, with one core reset at any point.

The models led to three rules of sections 6.6, 6.3 and 6.2. A return captured at the edge that accepts
the command of its tag is a stray and is dropped. The first RTL took it as the real read, and the RTL
has been corrected. An entry that a return closes ranks as closed for the victim choice in that cycle.
A lane that has to wait leaves the entry of its line open.

15.2 Limits of the models
-------------------------

The pipeline model runs jobs of at most five beats, with two slots of four lanes and two lanes per beat.
``line_tready`` is held high, any pending entry may be picked, and element offsets and DROPPED are not
modelled. Strays are offered only at the edge that accepts the command of their tag, and the tag model
covers the other times. At this size the limit of one split element per tag and the limit of two entries
per cycle are never reached. Both models describe the design before the deferral store: the pipeline
model holds the split store of one element per slot, and the deferral store, its reservations, its
drain and the element that ``line_out`` takes from it are not model-checked. The liveness check of rumur did not finish at 2 million states, so progress
is checked by invariants and deadlock detection.

15.3 Obligations of the channel controller
------------------------------------------

The models assume, and the engine relies on, a channel controller that returns every read exactly once,
no earlier than four cycles after accepting its command, and that drops its outstanding reads while
``rst_n`` is low. The engine cannot tell a late return of a tag that has been reused from the real one.

16 Engineering changes
======================

The two changes that the requirements plan after the base design are provided for from the start. For the
first, the picker already keeps the bank of the last issued read. For the second, the register map
reserves bit 1 of IRQ_STATUS and IRQ_ENABLE beside DONE, and ``csr_irq`` already exists. Utilization
around the picker and the registers leaves room for 400 cells, and new flops join existing clock leaves
and scan chains.

Each revision's RTL change is a patch to a copy of the frozen sources, kept in ``eco/`` with the
revision's other patches. The two patches change different files and apply alone or together, in
either order. Their rules are given in sections 5 and 10 and in the interface description, and the
flops that they add are listed below. Synthesis adds no clock gate for them: ``last_read_bank`` shares
the command register's enable and so its existing gate, and no other has an enable of eight or more
flops. None has an asynchronous reset.

========  ===========================  ==========================  ===========  ==========
Revision  Unit                         Flop                        Clock        Reset
========  ===========================  ==========================  ===========  ==========
ECO 1     ``read_picker``              ``last_bank_valid``         ``clk``      core
ECO 1     ``read_picker``              ``last_read_bank[3:0]``     ``clk``      none
ECO 2     ``return_path``              ``poison_delayed``          ``clk``      none
ECO 2     ``ctl_regs``                 ``irq_poison``              ``ctl_clk``  control
ECO 2     ``ctl_regs``                 ``irq_poison_enable``       ``ctl_clk``  control
========  ===========================  ==========================  ===========  ==========

The requirements estimate two flops for each revision. ECO 1 needs one for its function, because
``last_bank`` already holds the last bank, and adds four for timing; ECO 2 needs three, because a
poisoned return must be held for a second ``clk`` cycle to reach the ``ctl_clk`` status bit (section
10.1). ECO 1 lengthens the picker's path into the command register, whose slack in the base database
is within a few picoseconds of zero at SS. Its first form compared each entry's bank group with the
last read's bank, selected by the command register's valid bit, and its new select level came after
that comparison: on run R1 it missed setup by 329.5 ps. So ``last_read_bank`` holds the last read's
bank in a register of its own, loaded with the command register: with the bank of a read that enters
it, and otherwise with the bank that the valid bit selects. Both comparisons take their bank from it,
and the bank comparison's result, which arrives last, selects between two sets that are ready before
it. The register has no reset, since the choice does not read it before the first read. The two forms
give the same commands; a k-induction proof of the picker's outputs (``make eco1-picker-proof``) shows
it, with ``last_read_bank`` equal to the selected bank whenever a last read is known.

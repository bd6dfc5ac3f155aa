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
Completed lines leave in order.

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
Standard cells             63,795 in flat synthesis, against an estimate of 52,000
=========================  ==========================================================================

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

The units are listed below in data-flow order. Each unit has two cell counts at a table depth of 24: the
count from one hierarchical synthesis of all units and the planning estimate.

=================  ===========================================================  =======================  ===========  ========
Unit               Function                                                     Main state               Synthesized  Estimate
=================  ===========================================================  =======================  ===========  ========
``idx_in``         index skid buffer, job sequencing, slot assignment, window   2 × 256 bits             1,851        2,000
``addr_gen``       element and line addresses, two-line requests                8 × 34 bits, two stages  4,991        4,000
``line_table``     open-line table, merge, allocation, tags, split busy bits    entries, 128 tags        25,279       14,000
``read_picker``    bank-aware choice, command register                          command, last bank       3,248        2,500
``hit_store``      four hit-record macros, record placement                     4 macros                 2,140        3,000
``return_path``    return port, record decode, reassembly write registers       4 stages of 512 bits     7,257        9,000
``lane_crossbar``  16 × 16 element crossbar, one slice per lane pair                                     11,098       8,000
``line_buffer``    eight reassembly macros                                      8 macros                              1,000
``line_out``       lane-written bits, split store, in-order drain, output skid  64 × 16 bits, 64 splits  16,358       9,000
``ctl_regs``       AXI4-Lite slave, registers, interrupt, start handshake                                805          2,000
=================  ===========================================================  =======================  ===========  ========

The hierarchical run gives no figure for ``line_buffer``, which holds only the macros. Because the units
are synthesized apart, their counts add up to 73,069 with the 42 cells of the top level, and not to the
flat count of section 1. ``line_table`` is 1.8 times its estimate and accounts for most of the excess.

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
                        lanes, rank of each lane within its line, lane pairs
3      ``line_table``   entry updates and new entry, hit records for ``hit_store``
4      ``hit_store``    hit records written into the hit macros
4      ``read_picker``  command register loaded with a pending entry
5      channel          command accepted at the earliest
=====  ===============  =========================================================================

Match, merge and allocation close in one cycle across the whole table, because the next group must see
this group's allocations. ``addr_gen`` splits each beat into requests of at most two lines (section 6.4),
and every entry compares its line with the two lines of the request. Everything that does not depend on
the table's state is computed in ``addr_gen`` the cycle before, so that the table cycle holds only the
compare, the acceptance test per entry, the prefix and the update.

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
whose bank group differs from that of the last read issued or held in the command register, and the
oldest pending entry when there is none. The command register holds its read until the read is accepted,
and at most one read is issued per cycle. An entry becomes issued, and its tag in flight, at the edge
that accepts its command. The picker keeps the bank of the last issued read (``last_bank``).

6 Merge and ordering rules
==========================

6.1 Entries
-----------

A table entry holds the state below. Per tag, ``line_table`` also keeps the hit count, the rotation, an
in-flight bit and a free bit in flops.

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
split_used      the entry has taken its split hit
rotation r      first hit macro, 0 to 3
age             allocation order
==============  ==============================================================

6.2 Merge
---------

Lanes of a group are taken in lane order, and each lane sees the state left by the lanes before it, those
of the same cycle included. For a lane with line L, slot s and lane pair q, the rules are as follows.

1. If an entry is valid and open with line L (there is at most one), the conflict bit is old_pairs[q]
   when s equals cur_slot, and old_pairs[q] or cur_pairs[q] otherwise.
2. The lane merges as a normal hit when count is below 16 and there is no conflict. When s differs from
   cur_slot, old_pairs takes cur_pairs, cur_pairs becomes {q} and cur_slot becomes s. Otherwise q is added
   to cur_pairs. The count increases by one.
3. The lane merges as a split hit when count is below 16, there is a conflict, split_used is 0 and the
   split store of slot s is empty, counting a split taken earlier in the same cycle. split_used is set, the
   split store of slot s is marked busy and the count increases by one. The pair sets and cur_slot stay.
4. Otherwise the lane opens a new entry (section 6.3), and the old entry for L is closed.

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
keeping both spares the request's later lanes a second read of their lines. The request is cut from its beat by ``addr_gen`` alone
(section 6.4), so the victim, and with it the number of reads, does not depend on how the request's
lanes are spread over cycles. The tag is the lowest-numbered tag that is free at the start of
the cycle. Without a victim or a free tag the lane waits and input stalls. The new entry is valid, open
and not issued, with count 1, cur_slot s, cur_pairs {q}, empty old_pairs and split_used 0.

In the cycle in which a return closes an entry, that entry already ranks as issued and closed for the
victim choice. A new entry allocated into it in that cycle stays open.

All reads of a job have returned before the job's last line leaves. When a job ends every tag is
therefore free and no entry is open or pending, so a START needs no table clear, and no index shares a
read with an earlier job.

6.4 Per-cycle limits
--------------------

``addr_gen`` cuts each beat into requests. A request is the longest run of the beat's remaining lanes,
in lane order, that touches at most two lines, so the cut depends on the beat alone. A beat that touches
three or more lines therefore takes more than one request, and at least one cycle for each.

The limits below cut a request into prefixes, one per cycle. They change cycle counts only, never the
number of reads.

* At most one entry is allocated per cycle.
* At most two distinct entries take hits per cycle, a new entry included. When the open entries of both
  lines of a request take hits, an allocation is deferred to the lanes of the later line.
* When both lines have a conflicting lane and the earlier line takes no split hit, the later line waits
  from its first conflicting lane.
* Two hits of one cycle in the same hit macro must have the same tag. The test covers every live lane of
  both lines, as if each lane hit the open entry of its line.
* At most one split hit is taken per slot.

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

=======  ==================================
Bits     Field
=======  ==================================
15       not written (write mask 0)
14:9     slot s
8:5      lane l
4:1      offset o
0        split hit
=======  ==================================

6.6 Returns and tags
--------------------

A return of tag T is captured at edge 0. In the next cycle the table checks the in-flight bit of T. A
return whose tag is not in flight is dropped and counted in DROPPED. A known return clears the in-flight
bit and closes the open entry that holds T at edge 1. If that entry has already been replaced or closed
by a conflict, the return closes nothing and its elements are still delivered. The hits merged up to
edge 0 are in the records, and none after it. The records and the count of T are read at edge 2, and T is
freed at the same edge. It can be allocated again at edge 3.

The channel controller returns no read earlier than four cycles after it accepts the command. A return
captured at the edge that accepts the command of its tag is therefore a stray. It is dropped and counted
in DROPPED like a return whose tag is not in flight.

6.7 Output order
----------------

Slot s is complete when each lane that the job has in its line has been written, the split element
included. Only the oldest line of the job may leave, which keeps the lines in order. The slot goes back
to ``idx_in`` when its line has been accepted at the output, and the split store of that slot is emptied
at the same time.

7 Split store and merge limit
=============================

Each reassembly macro holds one lane pair and writes one row per cycle. Because a return cannot be
stalled and its elements must be written within five cycles, all hits of a tag must be writable in a
single pass. A tag can therefore hold elements of a lane pair for one output line only. Rule 2 of section
6.2 enforces this, with one exception per tag, the split element.

The split element is an element whose lane pair its tag already uses in an earlier output line. It is
written into a split store in ``line_out`` instead of its macro, one element per slot (lane and 32 bits),
and merged into the line when the slot drains. A dense stream at an odd element offset needs exactly
this. With base 0x1004, line k fills lane 15 of output line k-1 and lanes 0 to 14 of output line k, and
lane 14 meets pair 7 used in line k-1. Any 16 consecutive lanes that start on an odd lane touch nine lane
pairs, so no mapping of lanes to macros avoids the case. With the split store the stream keeps the full
rate with one read per line.

Beyond one split element per tag, a line whose elements come back to the same lane pairs in a later
output line is read again. This is the design's merge limit. With indices 0 to 7, 16 to 23, 0 to 7, 16 to
23 at an aligned base, both lines are read twice, four reads where two would do. Two interleaved dense
streams read each line twice for the same reason.

The requirements ask for every index to be merged whose line is among the most recently requested ones.
The design meets that except in four cases: the merge limit above, a read that already serves 16 indices,
a read whose return has been captured, and an entry that the table has replaced.

8 Return pipeline
=================

A returned line is written into the reassembly macros at the fifth edge after it is captured. The return
schedule is given below.

=====  ======================  ==============================================================
Edge   Unit                    Work in the cycle before the edge, registered at the edge
=====  ======================  ==============================================================
0      ``return_path``         port register at the south edge takes valid, tag, data, poison
1      ``line_table``          in-flight check of the tag, close of its entry, refusal of
                               merges onto it, ``ret1_valid`` and ``ret1_tag``
2      ``hit_store``           hit macros read row ``ret1_tag``. The table registers count and
                               rotation of the tag and frees it
3      ``return_path``         records un-rotated and kept for k below the count, decoded per
                               output lane (offset, slot) and per reassembly macro (slot, lane
                               mask), plus the split element
4      ``lane_crossbar``       each lane takes its element from the returned line, written into
                               the write registers beside each reassembly macro
5      ``line_buffer``         macros capture the write. ``line_out`` sets the lane-written bits,
                               stores the split element and the poison of the slots
=====  ======================  ==============================================================

The 512-bit line is carried from the port register through three more stages (edges 1, 2 and 3) beside
the records, so that it reaches the crossbar slices in cycle 4. Each slice sits next to its reassembly
macro. Per return, each macro writes one row, the slot of that lane pair's elements, with a mask for its
two lanes.

``line_out`` keeps 16 lane-written bits, a poison bit and the split element for each slot. When the
oldest slot is complete, it reads the eight macros at that row, no earlier than one edge after the
capture of the last write. It then merges the split element, sets the lanes beyond the count to zero and
loads the result into a registered output skid. When a line is accepted, its slot is cleared and
``idx_in`` gets one window credit. After the last line has been accepted, ``job_done`` ends the job.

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
with no synchronizer flops. The two clock trees are balanced to each other at the crossing registers.

A START crosses from ``ctl_clk`` to ``clk`` as a four-phase request and acknowledge, and the core's busy
level, its reset state and the DROPPED count cross back as held levels. Neither side depends on which
``clk`` edge coincides with a ``ctl_clk`` edge. BASE and COUNT are copied on ``clk`` when the core takes
the request, and a later register write or a control reset cannot change a running job.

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
``ctl_clk``. ``test_mode`` bypasses the reset synchronizers, whose four flops are the only flops outside
the chains, and ``scan_en`` drives the test enable of all clock gates. With about 13,300 flops on ``clk``
the eight chains hold about 1,700 flops each, and the ``ctl_clk`` chain holds about 160. A full load
therefore takes about 17 µs at 100 MHz.

11 Clock gating
===============

Four root clock gates stand near the clock root, one per group of units. Each is one ICGx1_ASAP7_75t_R
behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``. Each enable is a flop on the free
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
``u_cg_return``    ``return_path``, crossbar        any read in flight, ``ret_valid``, any return stage
                                                    valid
``u_cg_line_out``  ``line_out``                     start pending, core busy, any return stage valid,
                                                    ``line_out`` active
=================  ===============================  ===================================================

The return gate stays open while any read is in flight or any return stage holds a return, to avoid
leaving a return inside a stopped stage. The table and ``line_out`` gates also open for the entry closes,
tag frees and lane writes that returns cause. A return is captured no earlier than four cycles after its
command, and the in-flight term has opened the return gate by then.

The root gates sit near the clock root, about 350 ps of tree ahead of the registers that they feed. The
enable flops stay on the balanced tree. An enable is registered one cycle ahead and sampled at the gate's
next edge, so it still has about 650 ps after the flop's clock-to-output. Clocking the flops early instead
took that time from the activity logic in front of them, including the path from ``ret_valid``, and
moved their scan neighbours' hold checks by the same amount.

The register files are clocked from a branch of their own that leads the flops' mean arrival by about
100 ps at SS. Their inputs need 50 ps of hold at every corner, while the paths into and out of them have
several hundred picoseconds of setup slack.

The picker, the return port register, ``hit_store``, ``line_buffer`` and ``ctl_regs`` are on the free
clocks. The return port's data flops are enabled by ``ret_valid``, and the macros gate themselves through
their enables. Synthesis adds fine gates to registers with enables. SLVT cells are kept to at most 25% of
all cells.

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
580 ``line_`` pins on about 105 µm of the north edge, needs one pin every 180 nm, so alternating M5 and
M7 gives each layer one pin every 360 nm, at least five tracks apart.

13 Power grid
=============

The power grid is built from the layers below.

========  ====================================================
Layers    Use
========  ====================================================
M1, M2    rails along the standard-cell rows
M5, M6    straps over the rows and the macros
M8, M9    mesh, whose M9 straps are the block's supply pins
========  ====================================================

Static drop must stay within 3% per rail at the sustained workload's power, with each macro taken at 1.2
mW. The analysis runs at the typical corner (0.70 V), so each rail may drop 21 mV. Because the block is
one level, the whole budget lies between the M9 supply pins and the cell rails. The macros draw 14.4 mW,
and the standard cells are estimated at about 20 mW (section 14.6), which puts about 50 mA on each rail.
The grid from the pins to the farthest cell must therefore stay below about 0.4 Ω.

14 Budgets
==========

Setup is met at SS, 0.63 V, 100 C with 5% OCV early and late on cells and nets and 30 ps of uncertainty.
Hold is met at SS and FF with 8 ps of uncertainty.

14.1 Cycle timing
-----------------

The time left for logic and wire in each kind of cycle is given below, at library delay after the 5% late
derate. It assumes a scan flop (SDFHx1, LVT) with a clock-to-output time of 73 ps and a setup time of 24
ps at SS, and 15 ps for skew and the clock paths outside their common part.

=====================================  =============================================  =========
Path                                   Deductions from the period                     Logic
=====================================  =============================================  =========
flop to flop, ``clk``                  30 uncertainty, 76 clock to output, 24 setup,  814 ps
                                       15 clock
flop to flop, ``clk`` to ``ctl_clk``   as above, 1 ns                                 814 ps
flop to flop, ``ctl_clk``              as above, 2 ns                                 1,767 ps
macro read to flop                     30, 240 read (10% derate), 24, 15              658 ps
flop to macro input                    30, 76, 55 setup (10% derate), 15              785 ps
=====================================  =============================================  =========

The table cycle and the record decode of cycle 3, which starts at a macro output, have the least margin.
With the work between lanes of a group kept inside the table cycle, the table path would take about 1,020
ps at the kit's LVT delays, which is why that work is done in ``addr_gen``. In synthesis of commit 5906f56
(run P3) the table cycle arrives at 789.5 ps and closes with 144.8 ps of slack, at SS with the 5% derate
and 30 ps of uncertainty and without wires. The placed slack of each cycle is recorded in the run
records.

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
two interleaved dense streams             about 5      3 to 3.5           2
three interleaved dense streams           about 1.6    about 10           3
========================================  ===========  =================  ============

A dense stream at an unaligned base needs one read more per job, for its last partial line. Scattered
reads run at one per cycle, which is the channel's 64 bytes per ns. Two interleaved streams read each
line twice (section 7) and need two allocations per beat, and the rotation of section 6.4 keeps their
hits out of each other's hit macros. Three or more interleaved streams are held to two entries per cycle.

The testbench's workload run measures the dense and scattered rates in steady state
(``dense_cycles_per_line`` at most 2.0, ``scatter_reads_per_cycle`` at least 1.0), and its review run
measures the rate of two interleaved streams.

14.4 Window and tags
--------------------

A slot is reused by the line 64 lines later, so at the dense rate the loop through a slot must close
within 128 cycles. The window holds beats back in ``idx_in``, ahead of ``addr_gen``. The loop is made up
as below, R being the channel's round trip from the edge that accepts a command to the edge that captures
its return.

==================================================================  ======
Step                                                                Cycles
==================================================================  ======
first beat of a line into ``addr_gen``, to its command accepted     4
command accepted, to its return captured                            R
return captured, to the reassembly write (section 8)                5
write, to the line accepted (macro read, output skid, handshake)    3
line accepted, to the first beat of line n + 64 into ``addr_gen``   2
==================================================================  ======

The loop takes R + 14 cycles. The window therefore keeps the dense rate for a round trip of up to about
114 cycles. At a lower rate it covers more.

A tag is taken at its allocation and freed at edge 2 of its return, when its records are read. Its
command is accepted two edges after allocation, and the free tag can be allocated again one edge after it
is freed. Each tag is therefore held for R + 5 cycles. At one read per cycle the 128 tags therefore cover
a round trip of up to 123 cycles. Table entries do not limit scattered traffic, because an entry can be
replaced as soon as it has been issued.

14.5 Return to write
--------------------

A returned line's elements are written into the reassembly macros at the fifth edge after the return
port, as section 8 shows. Each cycle added there would add one cycle to the loop of section 14.4. The
return port cannot be stalled, and the path takes one return per cycle, and each return writes at most
one row per reassembly macro.

14.6 Idle power
---------------

With the clock running and no job, standard-cell power must stay within 15% of the sustained workload's.
The design holds about 13,500 flops, most of them in the table, the return stages and ``line_out``. All
four root gates are shut when no job runs and no read is in flight, and then only the picker, the enable
flops, the return port's valid flop and ``ctl_regs`` stay clocked, about 300 flops. At the typical corner
a clocked scan flop costs about 0.9 fJ per cycle. All flops clocked at 1.0 GHz would draw about 12 mW,
and the workload's standard cells are estimated at about 20 mW with the clock tree and logic. Idle is
estimated at under 1 mW, about 5% of the workload. Both figures are measured by the power check on the
testbench's workload and idle runs.

14.7 Outline
------------

The core area is (cell area + macro area) / 0.46, with a core of aspect 1.5:1, long sides north and south.
The cell area counts every flop at the area of its scan twin, because every flop is replaced by a scan
flop. The flat synthesis of the RTL of run P1 gives 12,454 µm² before scan, including 2,930 µm² of
macros. The outline that follows, first used in run P3, is listed below.

=======================  ================================
Figure                   Value
=======================  ================================
synthesized area         12,454 µm², macros included
macro area               2,930 µm² (synthesis)
core width × height      210.0 × 140.4 µm
core area                29,484 µm²
core margin              2.16 µm
die width × height       214.3 × 144.7 µm
macro share of core      10%
=======================  ================================

The outline is held from here on. Pins need no more than the edge lengths above, as section 12 shows.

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
per cycle are never reached. The liveness check of rumur did not finish at 2 million states, so progress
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

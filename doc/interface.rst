=======================================
Dromedary-GE gather engine: interface
=======================================

1 Design
========

The gather engine (``gather_engine``) serves one HBM3E channel of the base die. Software writes a base
address and an index count over the control port and then streams 32-bit indices. For each index the
engine reads the 32-bit element at the base address plus four times the index, and it returns the
elements in index order as 64-byte lines of 16 elements. Element reads go to the channel controller as
tagged line commands and come back as tagged 64-byte returns in any order.

This description covers what is seen at the ports and registers. The units behind them, the merge rules
and the budgets are given in the specification.

2 Ports
=======

All ports of the index stream, the line output and the channel are on ``clk``. The control port is on
``ctl_clk``, which is ``clk`` divided by two outside the block, with its rising edges aligned to rising
edges of ``clk``. Every output is driven from a flop. The ready and valid outputs pass one further AND
gate with their domain's synchronized reset, so that they fall one edge before the logic behind them
takes its reset (section 10).

The ports are listed below.

===============  ===  =====  ===========  ====================================================================
Port             Dir  Width  Clock        Description
===============  ===  =====  ===========  ====================================================================
``clk``          in   1                   Core clock, 1.0 GHz
``ctl_clk``      in   1                   Control clock, 500 MHz, ``clk`` divided by two, rising edges aligned
``rst_n``        in   1                   Core reset, active low, synchronized to ``clk``
``ctl_rst_n``    in   1                   Control reset, active low, synchronized to ``ctl_clk``
``scan_en``      in   1                   Scan shift enable, 0 in functional mode
``test_mode``    in   1                   Test mode, bypasses the reset synchronizers, 0 in functional mode
``scan_in``      in   9                   Scan chain inputs
``scan_out``     out  9                   Scan chain outputs
``idx_tvalid``   in   1      ``clk``      Index beat valid
``idx_tready``   out  1      ``clk``      Index beat ready
``idx_tdata``    in   256    ``clk``      Eight indices, index i in bits [32i+31:32i]
``line_tvalid``  out  1      ``clk``      Output line valid
``line_tready``  in   1      ``clk``      Output line ready
``line_tdata``   out  512    ``clk``      Sixteen elements, lane l in bits [32l+31:32l]
``line_tkeep``   out  64     ``clk``      Byte enables, bits [4l+3:4l] for lane l
``line_tlast``   out  1      ``clk``      Last line of the job
``line_tuser``   out  1      ``clk``      Poison, some element of the line came from a poisoned return
``cmd_valid``    out  1      ``clk``      Read command valid
``cmd_ready``    in   1      ``clk``      Read command ready
``cmd_addr``     out  28     ``clk``      Line address, byte address bits 33:6
``cmd_tag``      out  7      ``clk``      Read tag
``ret_valid``    in   1      ``clk``      Return valid, no ready
``ret_tag``      in   7      ``clk``      Tag of the returned read
``ret_data``     in   512    ``clk``      Returned line, element offset o in bits [32o+31:32o]
``ret_poison``   in   1      ``clk``      The returned line is poisoned
``csr_awvalid``  in   1      ``ctl_clk``  Write address valid
``csr_awready``  out  1      ``ctl_clk``  Write address ready
``csr_awaddr``   in   8      ``ctl_clk``  Write byte address
``csr_wvalid``   in   1      ``ctl_clk``  Write data valid
``csr_wready``   out  1      ``ctl_clk``  Write data ready
``csr_wdata``    in   32     ``ctl_clk``  Write data
``csr_wstrb``    in   4      ``ctl_clk``  Write byte strobes
``csr_bvalid``   out  1      ``ctl_clk``  Write response valid
``csr_bready``   in   1      ``ctl_clk``  Write response ready
``csr_bresp``    out  2      ``ctl_clk``  Write response, OKAY or SLVERR
``csr_arvalid``  in   1      ``ctl_clk``  Read address valid
``csr_arready``  out  1      ``ctl_clk``  Read address ready
``csr_araddr``   in   8      ``ctl_clk``  Read byte address
``csr_rvalid``   out  1      ``ctl_clk``  Read data valid
``csr_rready``   in   1      ``ctl_clk``  Read data ready
``csr_rdata``    out  32     ``ctl_clk``  Read data
``csr_rresp``    out  2      ``ctl_clk``  Read response, always OKAY
``csr_irq``      out  1      ``ctl_clk``  Interrupt, active high level
===============  ===  =====  ===========  ====================================================================

The forced outputs are ``idx_tready``, ``line_tvalid`` and ``cmd_valid`` (core reset) and
``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready`` and ``csr_rvalid`` (control reset).
After either reset all ready, valid and ``csr_irq`` outputs are known. Data outputs can hold any value
while their valid is low.

3 Index stream
==============

A job of count N takes exactly ceil(N/8) beats. Beat b carries the indices of positions 8b to 8b+7, the
index of position 8b+i in ``idx_tdata[32i+31:32i]``. Indices are unsigned. Lanes of the last beat at
positions N and above are ignored. The stream has no tlast or tkeep, because the count marks the end of
the job.

``idx_tready`` is low outside a job, after the last beat of the job has been taken, and while the core is
in reset. Within a job it also falls when the stages behind the port fill up, which happens when:

* the beat belongs to output line n and n is not below ``lines_sent`` + 64, where ``lines_sent`` counts
  the lines of the job accepted at the line output (the reassembly window), so a beat of line n + 64 can
  be taken from the second edge after the edge that accepts line n,
* the table has no entry that it may replace, or no free tag,
* a beat needs more than one table cycle (the specification, section 6.4).

Beats offered before a START wait for the job. A source must offer exactly the beats of each job, since
any further beat would be taken as the first beat of the next job.

4 Line output
=============

A job of count N sends ceil(N/16) lines in order, one transfer each. Lane l of line n holds the element
of position p = 16n + l. The element of position p is the 32-bit word at byte address A = (BASE + 4 ×
index) mod 2\ :sup:`34` of the channel, which the channel returns at element offset A[5:2] of line
A[33:6]. BASE is word aligned, so A is too.

The fields of a line are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - ``line_tdata[32l+31:32l]``
     - Element of position 16n + l, or 0 when 16n + l is not below N
   * - ``line_tkeep[4l+3:4l]``
     - 4'hF when 16n + l is below N, else 4'h0
   * - ``line_tlast``
     - 1 on line ceil(N/16) - 1 only
   * - ``line_tuser``
     - 1 when any element of the line came from a return with ``ret_poison`` = 1

Only the last line of a job can be partial. A job of count 0 sends no line. Once ``line_tvalid`` is high
the line holds until it is accepted, unless the core is reset.

5 Channel interface
===================

5.1 Commands
------------

A command asks for the 64-byte line at ``cmd_addr`` under the tag ``cmd_tag``. At most one command is
accepted per cycle. Once ``cmd_valid`` is high, ``cmd_valid``, ``cmd_addr`` and ``cmd_tag`` hold until
the command is accepted, unless the core is reset.

A tag is in flight from the edge that accepts its command to the edge after the one that captures its
return. A command does not carry a tag that is in flight. The same line can be in flight under two tags
at once, for example when a line is read again (section 8). The number of commands of a job is given in
section 8.

The order of commands is set by the read picker, whose command register drives ``cmd_valid``,
``cmd_addr`` and ``cmd_tag``. At most one read is loaded per cycle, at an edge at which the register is
empty or its command is accepted. The read is chosen from the pending reads, those allocated in the table
and not yet issued, leaving out the read whose command is accepted at that edge. A new read joins them one
cycle after its allocation. The terms of the rule are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Definition
   * - Bank
     - Line address bits 3:0 (``cmd_addr[3:0]``), 16 banks
   * - Bank group
     - Line address bits 1:0 (``cmd_addr[1:0]``), 4 groups
   * - Last read
     - The read held in the command register while ``cmd_valid`` is high, even before it is accepted,
       else the last accepted read. After a core reset its bank is 0.
   * - Age
     - Order of allocation in the table, the earliest allocated read being the oldest

The picker takes the oldest pending read whose bank differs from the bank of the last read, and the
oldest pending read when there is none. Bank groups are not considered, so two reads in a row may go to
different banks of one group while another group has a pending read. For example, with line 0x40001
held and lines 0x40005 and 0x40002 pending in that age order, line 0x40005 is issued next although
line 0x40002 is in another group.

Which reads are pending at an edge depends on the table's timing, so the order can be predicted at the
ports only where that set is known, for instance when ``cmd_ready`` is held low until every line of a
short job has been allocated.

In the ECO 1 revision the order follows a rule of bank groups, the group being bits 1:0 of ``cmd_addr``.
A read waits to be issued from the edge at which the table allocates its line until the edge that
accepts its command. The command after command A is chosen in the cycle before the edge at which it
appears on ``cmd_addr``, which is the edge that accepts A when it follows A directly, and otherwise the
edge at which ``cmd_valid`` rises for it. Among the reads waiting in that cycle, other than A, it is:

1. the earliest allocated read in a bank group other than A's, in whichever group it lies,
2. else the earliest allocated read in a bank other than A's,
3. else the earliest allocated read.

Two consecutive commands therefore share a bank group only when no read of another group waits at the
choice of the second. The first command after a core reset has no predecessor, so it is the earliest
allocated read whatever its group and bank. A command held by ``cmd_ready`` low stays A for the next choice,
however long it is held. A read allocated at the edge of a choice is not part of it. The base revision
spreads commands over banks only (rules 2 and 3), and it treats bank 0 as A's bank for the first command
after a reset.

5.2 Returns
-----------

``ret_valid`` is sampled at each rising edge of ``clk``, and a return is taken at each edge at which it
is high, back to back if the controller wishes. The port cannot be stalled. A return carries the whole
line of the command with the same tag, the element at offset o in ``ret_data[32o+31:32o]``. Returns may
come in any order.

The engine relies on the channel controller for three rules:

* It returns each accepted command exactly once.
* A command accepted at edge t is returned at edge t+4 or later.
* While ``rst_n`` is low it drops its outstanding reads and does not return them afterwards.

The engine cannot tell a late return of a tag that has since been issued again from the return of the
new command, so a controller that breaks these rules can deliver wrong elements without any error.

A return with ``ret_poison`` = 1 is used like any other. Its elements are written as received, and each
line that takes an element from it is sent with ``line_tuser`` = 1. Poison has no other effect in the
base revision. In the ECO 2 revision it also sets POISON (section 7.2).

A return whose tag is not in flight is dropped, and DROPPED counts it. Nothing else changes. A second
return for one command is dropped and counted in the same way. A return captured at the edge that
accepts the command of its tag cannot belong to that command, because of the second rule above. It is
dropped and counted in DROPPED, and the command stays in flight. Returns that arrive while the core is in
reset are ignored and not counted.

6 Control port
==============

The control port is an AXI4-Lite slave with an 8-bit byte address and 32-bit data, without the prot
signals. Address bits 1:0 are ignored, so an access goes to the word that holds its address. Reads and
writes are independent and may overlap.

Writes are taken one at a time. Write address and write data may come in either order or together, and
``csr_bvalid`` rises once both have been taken. A write takes effect, and an accepted START sets BUSY, at
the ``ctl_clk`` edge at which ``csr_bvalid`` rises. The next write address and data are taken only after
the response has been accepted. Reads are also taken one at a time, and ``csr_rvalid`` rises one or more
cycles after the read address has been taken. The next read address is taken only after the read data
have been accepted. ``csr_awready``, ``csr_wready`` and ``csr_arready`` may be high before the
matching valid.

Each byte of a register is written only where its bit of ``csr_wstrb`` is set. A START and a clear of
DONE both need ``csr_wstrb[0]`` and ``csr_wdata[0]`` set. Otherwise the write is ignored and answered
OKAY.

All accesses answer OKAY, except the two writes below, which answer SLVERR (``csr_bresp`` = 2'b10) and
have no effect:

* a START while BUSY reads 1,
* a START while CORE_RESET reads 1.

Reads of offsets 0x20 to 0xFC return 0. Writes to those offsets, to STATUS, to DROPPED and to reserved
bits are ignored. ``csr_rresp`` is always OKAY.

7 Registers
===========

The registers are listed below. All registers reset to 0. BASE, COUNT, IRQ_STATUS and IRQ_ENABLE are
reset by ``ctl_rst_n`` only, and DROPPED by ``rst_n`` only. Bits not named read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 9 69

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - W
     - Bit 0 START. Writing 1 starts a job with the current BASE and COUNT. Reads 0.
   * - 0x04
     - STATUS
     - R
     - Bit 0 BUSY, a job is running (section 7.1). Bit 1 CORE_RESET, the core is in reset.
   * - 0x08
     - BASE_LO
     - RW
     - Bits 31:2 hold base address bits 31:2. Bits 1:0 read 0.
   * - 0x0C
     - BASE_HI
     - RW
     - Bits 1:0 hold base address bits 33:32.
   * - 0x10
     - COUNT
     - RW
     - Bits 31:0 hold the number of indices of the job. 0 is allowed.
   * - 0x14
     - IRQ_STATUS
     - R/W1C
     - Bit 0 DONE, set when a job completes, cleared by writing 1. Bit 1 is reserved for a poison status
       in the base revision. In the ECO 2 revision it is POISON, set by a return with ``ret_poison`` = 1
       and cleared by writing 1 (section 7.2).
   * - 0x18
     - IRQ_ENABLE
     - RW
     - Bit 0 enables DONE onto ``csr_irq``. Bit 1 is reserved for a poison enable in the base revision.
       In the ECO 2 revision it enables POISON onto ``csr_irq``.
   * - 0x1C
     - DROPPED
     - R
     - Bits 15:0 count the returns dropped as section 5.2 describes, saturating at 0xFFFF. A read
       returns the count of the returns captured up to two ``clk`` edges before the ``ctl_clk`` edge
       that registers its data.

``csr_irq`` comes from a flop that is set when some bit is 1 in both IRQ_STATUS and IRQ_ENABLE, so it
follows a change of either register one ``ctl_clk`` cycle later.

7.1 Jobs
--------

A job is started by writing BASE_LO, BASE_HI and COUNT and then START. An accepted START copies BASE and
COUNT into the core. Writes to them after the START's response do not affect that job and are used by the
next START. BUSY reads 1 from the accepted START until the control side sees that the job's last line has
been accepted at the line output. DONE is set and BUSY reads 0 within three ``ctl_clk`` cycles of the
``clk`` edge that accepts that line.

A job of count 0 takes no beat and sends no line. It sets DONE, and BUSY reads 0, within three
``ctl_clk`` cycles of the edge at which ``csr_bvalid`` rises for its START. All reads of a job
have returned before its last line leaves, so no index of a job shares a read with an earlier job.

7.2 Poison status
-----------------

This section applies to the ECO 2 revision. Every return with ``ret_poison`` = 1 that the port takes sets
POISON, whether its elements are used or it is dropped and counted in DROPPED. A return captured at
``clk`` edge k sets POISON at the first ``ctl_clk`` edge after edge k, which is ``clk`` edge k+1 or k+2,
and a read whose data are registered at a later ``ctl_clk`` edge returns it as 1. ``csr_irq`` rises one
``ctl_clk`` cycle later when IRQ_ENABLE bit 1 is set. POISON holds until it is cleared by a write of
IRQ_STATUS with ``csr_wstrb[0]`` and ``csr_wdata[1]`` set. Such a write with ``csr_wdata[0]`` set as well clears DONE
too. A poisoned return that sets POISON at the edge at which the clearing write takes effect leaves
POISON at 1, so no poisoned return is lost. POISON records no count, and any number of poisoned returns
set it once. Returns that arrive while the core is in reset (edges t+2 to r+1 of section 10) set
nothing.

8 Reads per job
===============

The engine reads a line once for several indices where the merge rules of the specification (section 6)
allow it. In short, an index shares the open read of its line unless one of these holds:

* the read already serves 16 indices,
* the read already serves an element of the index's lane pair (lanes 2m and 2m+1) in another output
  line, and the index cannot be deferred: the read already has a deferred element in the index's
  deferral bank ((offset + line) mod 8), an earlier index of the same beat reads the same line at an
  offset equal modulo 8, or 8 deferred elements are held or reserved in that bank,
* the return of the read has been captured,
* the table has replaced the read's entry.

A deferred element is held in the deferral store until its macro is free, so one read can serve indices
of the same lanes in several output lines. The examples below show the reads that the rules give.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Index stream
     - Reads
   * - 0, 1, 2, ... N-1 at a base on a line boundary
     - ceil(N/16)
   * - 0, 1, 2, ... at base 0x1004 (odd element offset)
     - one per line touched
   * - 0 to 7, 16 to 23, 0 to 7, 16 to 23 at base 0
     - 2
   * - position p reads index 16 × (p mod 16) + p/16, 64 indices
     - 16
   * - a0, b0, a1, b1, ... over two line-aligned arrays, 128 indices
     - 8, one per line

The number of reads of a job is exact, and equal to the number that the rules give when the indices are
taken in order with no return and each entry issued as it is allocated, when all of these hold:

1. Every index that shares a read is taken by the table no later than the edge that captures that read's
   return. This holds for all reads when no return arrives before the job's last index has been taken,
   which is possible only for a job of at most 64 output lines and at most 128 reads.
2. When an allocation must replace an entry, the entry that the rules choose (an issued and closed entry
   if there is one, else the oldest open entry) has been issued. With ``cmd_ready`` held high an entry is issued a
   few cycles after its allocation, so this fails only where the rules would replace an entry allocated
   in those last few cycles.
3. No deferral is refused because its bank is full, when each deferred element is counted as held from
   its index until the table takes an index of the output line 64 lines after its own. A deferred
   element frees its place when it is written into its macro or read out with its own line, which
   depends on when its return arrives, but always before that later line is taken, because its own line
   must have left first.

Otherwise the number of reads depends on timing. It lies between the number of distinct lines of the job
and N, and the lines at the output are the same.

9 Concurrent events
===================

Where two events meet on one resource, the outcome is given below. An outcome marked free may go either
way, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Event
     - Outcome
   * - Two or more returns carry elements of one output line
     - Each writes its own lanes, in any order. The line leaves once all its lanes are written.
   * - A return is captured while a later index of its line reaches the table
     - An index taken by the table at or before the capturing edge is served by that return, which at
       the ports is an index whose beat is taken at edge e for a return captured at edge c with
       e + 4 <= c. A later index starts a new read. The line data are the same either way.
   * - Two returns with the same tag
     - The first is used. The second is dropped and counted, unless the tag has been issued again by then.
   * - Return for a tag not in flight
     - Dropped and counted in DROPPED, which saturates at 0xFFFF.
   * - Return at the edge that accepts the command of its tag
     - Dropped and counted in DROPPED. The command stays in flight.
   * - START in the cycle that the control side sees a job end
     - Free. The START is either refused with SLVERR or accepted. DONE of the ending job is set either way.
   * - START while BUSY or CORE_RESET reads 1
     - SLVERR, no effect.
   * - Write to BASE_LO, BASE_HI or COUNT while a job runs
     - The register changes. The running job keeps the values copied at its START.
   * - DONE set by a job end in the cycle of a write that clears it
     - DONE stays set.
   * - POISON set by a poisoned return at the ``ctl_clk`` edge of a write that clears it (ECO 2
       revision)
     - POISON stays set. A return captured at the ``clk`` edge that coincides with the write's
       ``ctl_clk`` edge sets POISON at the next ``ctl_clk`` edge, after the clear.
   * - Poisoned returns back to back, or a poisoned return that is dropped (ECO 2 revision)
     - POISON is set once. A dropped return is also counted in DROPPED.
   * - Read of a register in the cycle that a write or a job event changes it
     - Free. The read returns the old or the new value.
   * - ``line_tready`` held low
     - The window fills after 64 lines and ``idx_tready`` falls. Returns are still taken each cycle.
   * - ``cmd_ready`` held low
     - Entries wait to be issued. Once no entry may be replaced, ``idx_tready`` falls.
   * - Several pending reads at an edge that loads the command register
     - One read is loaded, chosen by the bank rule of section 5.1. The others stay pending.
   * - 128 reads in flight
     - No tag is free and ``idx_tready`` falls until a return frees one.
   * - Element addresses beyond 2\ :sup:`34`
     - Wrap modulo 2\ :sup:`34`.

10 Resets
=========

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each reset port is sampled on
the rising edges of its domain's clock through two flops, on assertion as well as on release, so that
the domain enters and leaves reset on its own clock edges. Each reset must be held low for at least four
cycles of its domain's clock, and the clock must run while it is low.

The timing of a reset is listed below in edges of its domain's clock (``clk`` for ``rst_n``, ``ctl_clk``
for ``ctl_rst_n``). Edge t is the first rising edge at which the reset port is sampled low, and edge r
the first at which it is sampled high again. A reset port that changes within the setup and hold window
of an edge can be taken at that edge or the next one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Domain
   * - t and t+1
     - Runs normally. A transfer completed at these edges is taken as if the reset had not begun, except
       for a control write at edge t+1 (``ctl_rst_n`` alone, below).
   * - after t+1
     - The forced ready and valid outputs (section 2) are low, so no transfer is completed until the
       release.
   * - t+2
     - The logic takes its reset state.
   * - r and r+1
     - Still in reset.
   * - r+2
     - The logic leaves reset. The ready and valid outputs follow the logic from this edge on.

The effect of each reset alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The job in progress is abandoned and DONE is not set for it. For a job whose last line is
       accepted at edge t or t+1, whether DONE is set is free. ``idx_tready``, ``line_tvalid`` and
       ``cmd_valid`` fall after edge t+1, even in the middle of a line. A beat, line or command
       transferred at edge t or t+1 belongs to the abandoned job. All core state returns to reset at
       edge t+2, DROPPED included. The control side sees the reset at the first ``ctl_clk`` edge after
       edge t+2. From then STATUS reads BUSY = 0 and CORE_RESET = 1, and a START is refused with SLVERR.
       A START answered OKAY before then is abandoned as well if its job has not begun. BASE, COUNT and
       the interrupt registers keep their values. In the ECO 2 revision a poisoned return captured at
       edge t or t+1 still sets POISON, and one captured from edge t+2 to r+1 does not.
   * - ``ctl_rst_n`` alone
     - The ready and valid outputs of the control port fall after edge t+1. A response that has not
       been accepted by edge t+1 is never given. At edge t+2 all registers except DROPPED return to 0,
       and ``csr_irq`` falls. A START whose address and data have both been taken by edge t takes effect,
       even if its response is lost. A write completed at edge t+1 has no effect, a START included. A
       job running in the core runs to completion and its lines still leave. After the release
       BUSY reads 1 while that job runs, and DONE is set when it completes. A job that completes during
       the reset leaves DONE at 0. In the ECO 2 revision POISON and IRQ_ENABLE bit 1 return to 0 at edge
       t+2, and a poisoned return that would set POISON at an edge from t+2 to r+1 is lost.
   * - Both
     - All state returns to reset.

The first access after each reset is handled as follows:

* After ``rst_n`` rises, ``idx_tready`` stays low until a START has been accepted. CORE_RESET reads 1
  until the control side sees the core out of reset at the first ``ctl_clk`` edge after edge r+2, and a
  START answers SLVERR until then. A START answered OKAY starts its job normally. A return captured at
  edge r+1 or earlier is ignored, and any later return of a tag that is not in flight is counted in
  DROPPED.
* After ``ctl_rst_n`` rises, an access offered in the first cycle waits until the control logic has
  left reset. Its ready rises after edge r+2, and it is taken at edge r+3.
* In the ECO 2 revision, a read of IRQ_STATUS offered in the first cycle after ``rst_n`` rises returns
  POISON as set by the poisoned returns captured up to edge t+1 and from edge r+2 on, each from the
  ``ctl_clk`` edge given in section 7.2. After ``ctl_rst_n`` rises, the same read is taken at edge r+3, its
  data are registered at edge r+4, and bit 1 is 1 only if a poisoned return was captured at a ``clk``
  edge from the one of ``ctl_clk`` edge r+1 up to the last before ``ctl_clk`` edge r+3. IRQ_ENABLE reads
  0 in bit 1 then.

Beats of an abandoned job that the source still offers would be taken by the next job, and a line sink is
left with a partly received job. The fabric on both streams should therefore be reset with the core, or
flush the abandoned job itself.

11 Test
=======

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clocks run at
100 MHz. ``test_mode`` makes each reset port drive its domain directly, bypassing the synchronizers.
``scan_en`` opens all clock gates and selects the scan input of each flop.

Chains 0 to 7 hold the ``clk`` flops and chain 8 the ``ctl_clk`` flops, chain k running from
``scan_in[k]`` to ``scan_out[k]``. The four reset synchronizer flops are on no chain. Each scan flop
passes on its inverted output, and a value is inverted once per flop along a chain. The chains are
stitched during placement, and in the RTL ``scan_out`` is 0.

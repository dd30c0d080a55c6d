.. ======================================================================
.. interface.rst : ports, registers and behaviour of sor_top
.. ======================================================================

=====================================
Sakai-SOR interface specification
=====================================

1 Function
==========

Sakai-SOR (``sor_top``) takes vertices from eight tessellator streams, in
which patches complete out of order, and emits them on one 256-bit capture
stream with every patch in sequence order and the vertices of each patch in
index order. Patches that do not fit on chip are spilled to external memory
through the memory port and read back when their turn comes. Configuration
and status are reached through a request and acknowledge register port on
its own clock.

Every transfer on the vertex, capture and memory ports happens at a rising
edge of ``clk`` on which both the valid and the ready signal of that channel
are high. Data and control of a channel are held stable while valid is high
and ready is low. A sender never waits for ready before asserting valid.

2 Ports
=======

The following table lists the ports of ``sor_top``. All ports except the
register port and the reset ``reg_rst_n`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 5.0 ns or longer, asynchronous to ``clk``. It
       may stop between accesses, but runs during an access and a reset
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous assertion
   * - ``vinN_valid``
     - in
     - 1
     - Stream N vertex valid, N = 0 to 7
   * - ``vinN_ready``
     - out
     - 1
     - Stream N ready, driven from a register
   * - ``vinN_data``
     - in
     - 128
     - Stream N vertex (section 3)
   * - ``cap_valid``
     - out
     - 1
     - Capture beat valid
   * - ``cap_ready``
     - in
     - 1
     - Capture unit ready
   * - ``cap_data``
     - out
     - 256
     - Two vertices, the earlier in bits [127:0]
   * - ``cap_keep``
     - out
     - 2
     - Bit 0 marks bits [127:0] valid, bit 1 marks bits [255:128] valid
   * - ``mem_req_valid``
     - out
     - 1
     - Memory request valid
   * - ``mem_req_ready``
     - in
     - 1
     - Memory request ready
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a line write, 0 for a line read
   * - ``mem_req_addr``
     - out
     - 32
     - Line address (one line is 256 bits)
   * - ``mem_req_data``
     - out
     - 256
     - Write data
   * - ``mem_rsp_valid``
     - in
     - 1
     - Read response valid
   * - ``mem_rsp_ready``
     - out
     - 1
     - Read response ready
   * - ``mem_rsp_data``
     - in
     - 256
     - Read response data
   * - ``cfg_req``
     - in
     - 1
     - Register request, on ``reg_clk``
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Register acknowledge, on ``reg_clk``
   * - ``cfg_err``
     - out
     - 1
     - Access failed, valid while ``cfg_ack`` is high
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 49
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 49
     - Scan chain outputs

3 Vertex format
===============

A vertex is one 128-bit word. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - u, FP32
   * - [63:32]
     - v, FP32
   * - [71:64]
     - Patch tag: the patch sequence number modulo 256
   * - [79:72]
     - Vertex index within the patch, 0 to 255
   * - [80]
     - Last vertex of the patch
   * - [127:81]
     - Carried to the output unchanged

The block never alters a vertex. Every vertex that is output appears on
``cap_data`` bit for bit as it was received.

4 Environment rules
===================

The block relies on the following rules. A vertex that breaks one of the
first three is handled as in section 8. The others are integration rules
that the block does not check.

1. A stream carries one patch at a time. Its vertices arrive with index 0,
   1, 2 and so on, and the last one has bit 80 set. A patch has 1 to 256
   vertices.
2. Patches on one stream arrive in rising sequence order.
3. At most 256 patches are in flight, counted from the head. The head is the
   oldest patch not yet output completely. A patch is in flight from its
   first vertex until its last beat leaves the capture port.
4. The first patch after a reset of ``rst_n`` has tag 0. Patches are output
   in tag order from there, wrapping from 255 to 0.
5. The memory returns read responses in the order of the read requests. A
   read accepted after a write to the same line returns the written data.
   A write has no response.
6. The memory system is reset with ``rst_n``. Requests accepted before
   the reset and not answered are dropped and never answered.
7. ``test_mode`` and ``scan_en`` are 0 in functional operation.

5 Normal operation
==================

5.1 Vertex input
----------------

Streams 2k and 2k+1 belong to slice k. Each stream has a two-entry skid
buffer, so ``vinN_ready`` comes from a register and can fall in the cycle
after a transfer. A stream can accept one vertex a cycle while its slice has
room, except that the first vertex of a patch can wait one cycle for its
slot and page, and a write can wait for a bank (section 5.5). When the slice has no free storage, the stream is held not ready
while the slice spills a patch to memory (section 5.4).

5.2 Capture output
------------------

Patches leave in sequence order starting from tag 0 after reset. A beat
carries vertices 2k (bits [127:0]) and 2k+1 (bits [255:128]) of one patch. A
patch with an odd count ends with a beat whose ``cap_keep`` is 2'b01, and
every other beat has ``cap_keep`` 2'b11. No beat holds vertices of two
patches. Bits [255:128] of a beat with ``cap_keep`` 2'b01 are undefined.

The output has the following throughput and latency.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Figure
   * - Beats of one patch while ``cap_ready`` is high
     - one a cycle, no idle cycle
   * - A 64-vertex patch, resident or refilled, first to last beat, ``cap_ready`` high
     - 32 cycles
   * - Gap between the last beat of a patch and the first of the next, both
       resident in slices, the later one's last vertex accepted at least 407
       cycles before the earlier one's last beat, no spill, ``cap_ready`` high
     - no idle cycle
   * - Last vertex of the head patch accepted on ``vinN`` to its first beat on
       ``cap_data``, output idle, no spill, ``cap_ready`` high, no other patch
       completing
     - at most 24 cycles
   * - The same while other patches complete on any stream
     - at most 147 cycles

The head patch counts as a directory hit when the patch directory shows it
complete and on chip, in a slice or whole in a refill buffer. From that
cycle its first beat is on ``cap_data`` within 10 cycles when nothing
contends. The RTL holds this with an assertion. A refilled head's first
beat leaves within 12 cycles of the acceptance of its last line's response,
when nothing contends. The 24-cycle figure above is
the same rule seen from the ports, and includes the slice's write and the
DONE event. With nothing in the way the path takes 19 cycles.

Other patches that complete meanwhile delay the head's DONE event, not its
beats. A slice sends its DONE events in the order in which its patches
complete, on two credits with a credit loop of 5 cycles, and the patch
directory takes one event a cycle from the four slices in round-robin
order. The head's DONE can follow those of the other 31 slots of its slice.
Each of these leaves at most 4 cycles after the one before, one turn of the
four slices, which the two credits keep up with, and the head's own DONE
then waits up to 3 cycles for the other slices. The write of the head's last
vertex can meet the other stream's write at one bank, which costs a cycle.
The head's first beat therefore comes at most 19 + 1 + 4 x 31 + 3 = 147
cycles after its last vertex. While the head is not done, the head control
reads no later entry of the directory, so nothing else holds the events up.

A later patch can wait longer, because the head control reads the directory
ahead of the drain in tag order (the walker). In a cycle in which the walker
reads and an entry write waits, the directory decides no event (section
5.5), which happens in every cycle while the walker reads a run of one-beat
patches. The walker reads only patches ahead of the waiting one, at most 255
by rule 3 of section 4, and the write of the last vertex can wait up to 6
cycles beside the drain. A resident patch is therefore done in time to
follow the patch before it without an idle cycle once 19 + 6 + 4 x 31 + 3 +
255 = 407 cycles have passed since its last vertex, which is the lead in the
gap row. With a shorter lead it can leave idle cycles ahead of it although
it completed long before. With spill traffic the block sets no bound,
because a spill request at the front of a slice's event queue waits until
that slice's spill packer is empty, which waits for ``mem_req_ready``, and
the slice's DONE events wait behind it.

5.3 Storage
-----------

Each slice holds up to RESIDENT_PATCHES patches (32) and 1,024 vertices in 64
pages of 16. A patch takes a slot and a page with its first vertex and another
page every 16 vertices. The first vertex takes its slot before its page, so a
patch whose first vertex waits for a page holds a slot. The last free slot of
a slice is kept for the head patch. Slot and pages return to the free lists as
the patch drains.

5.4 Spill and refill
--------------------

A slice spills a patch when its free pages fall below the low-water mark
(register ``LOW_WATER``) or when a vertex finds no free slot or page for it.
The victim is chosen in this order:

1. the head patch, if it is in this slice, waits for a page or slot, and
   the last spill request of this slice was refused for lack of a spill
   entry;
2. the oldest incomplete patch that is not the head;
3. the complete patch latest in sequence;
4. the head patch, while it is incomplete. A complete head is left to
   drain, which frees its pages sooner than a spill.

Age is counted from the head tag, so the oldest patch has the smallest
value of (tag - head) modulo 256. The top refuses a spill request when its
spill directory has no free entry other than the one kept for the head,
unless the victim is the head, and when the patch is already being drained.
It never refuses the head for lack of an entry. A slice has at most one
patch in spill at a time.

A spilled patch is written whole to its own spill slot of 128 lines. Its
resident vertices are read out first, then its later vertices pass straight
through from the stream. The stream is held not ready while the resident
part is read out. Line n of the slot holds vertices 2n (bits [127:0]) and
2n+1 (bits [255:128]). The line address is

    ``mem_req_addr`` = { ``SPILL_BASE``[31:14], slot[6:0], n[6:0] }

A spilled patch counts as done only when the memory has accepted the line
that holds its last vertex. No read of a spill slot is issued before that.

When a spilled patch becomes the head or the next patch, the top reads its
lines into one of two refill buffers of 64 lines. A patch of up to 128
vertices fits one buffer. A larger patch fills buffer A with lines 0 to 63
and buffer B with the rest. A buffer is written whole before it is drained,
and then drains one line a cycle. The refill buffers serve only the head
and the next patch, in tag order, so the free buffer prefetches the next
patch while the head drains, and a later patch never holds a buffer that
the head needs. The head and the next patch are counted here as the top's
drain counts them, which runs ahead of ``cap_data`` by the output queue and
passes over the patches that it reads from their slices. A spill slot and
its directory entry are kept until the
patch has left the capture port. A patch of more
than 128 vertices starts to drain only when both buffers are full, so it
too leaves without a gap.

Reads and writes of the memory port are issued in an order that the block
chooses. Every read of a spill slot follows the write of its last line, so
with rule 5 of section 4 the data read back are always the data written.

5.5 Contention
--------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Resource
     - Outcome
   * - A slice's four banks, between the two stream writes, the drain and the
       spill
     - The drain is served first in every cycle and never waits. The two
       writes and the spill share the remaining banks in round-robin order,
       so each of them is served within 6 cycles while it waits, also while
       the drain takes the bank pairs in turn. Seen at the
       ports, the order is free: a stream can be held not ready for a few
       cycles, and nothing is lost.
   * - The patch directory, between events of the four slices, the memory
       side and the head control
     - Events are taken one a cycle, the slices in round-robin order, except
       in a cycle in which the walker reads the directory while an entry
       write waits. The order between slices is free, because each event
       names its own tag.
   * - Spill and drain of one patch
     - A spill request for a patch whose drain has begun is refused, and the
       patch drains from the slice. A patch granted for spill is drained
       only after it has been read back from memory.
   * - Spill writes and refill reads of one spill slot
     - No read of a slot is issued before the write of the line with the
       patch's last vertex has been accepted. A slot is written again only
       after its patch has left the capture port.
   * - Register access during a reset of either domain
     - As stated in section 7.
   * - BIST start against vertex traffic
     - As stated in section 9.

6 Register port
===============

6.1 Protocol
------------

The register port is a four-phase handshake on ``reg_clk``:

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The block raises ``cfg_ack``. ``cfg_err`` and ``cfg_rdata`` are valid
   while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. A new request may start in the next cycle.

The address, data and direction are held until ``cfg_ack`` has fallen. An
access, a BIST start included, takes up to 12 cycles of ``reg_clk`` from
request to acknowledge,
because it crosses into the core domain and back. ``cfg_rdata`` is 0 for a
write and for a failed access.

6.2 Registers
-------------

The following table lists the registers. All live in the core domain and are
reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x534F5201
     - Block identifier
   * - 0x01
     - ``SPILL_BASE``
     - RW
     - 0
     - [31:14] base of the spill region in lines; [13:0] read 0. A spilled
       patch is written and read back at the value in force at its spill
       grant
   * - 0x02
     - ``LOW_WATER``
     - RW
     - 8
     - [6:0] free-page low-water mark of each slice; values above 64 act as
       64; [31:7] read 0
   * - 0x03
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] idle; [1] BIST running; [15:8] head tag
   * - 0x04
     - ``ERROR``
     - RW1C
     - 0
     - Sticky error bits (section 8); writing 1 clears a bit
   * - 0x05
     - ``BIST``
     - RW
     - 0
     - Write [0] = 1 starts BIST. A write of [0] = 0 has no effect. Read:
       [0] running, [1] done, [2] pass, [31:12] failing macros (section 9)
   * - 0x06
     - ``PATCH_COUNT``
     - RO
     - 0
     - Patches output since reset, wrapping
   * - 0x07
     - ``SPILL_COUNT``
     - RO
     - 0
     - Patches spilled since reset, wrapping

``STATUS``[0] (idle) is 1 when no patch is resident, open, spilled or being
output, and every buffer is empty.

A patch counts in ``PATCH_COUNT``, and the head tag of ``STATUS`` moves,
within 2 cycles of the transfer of its last beat on ``cap_data``. A spilled
patch counts in ``SPILL_COUNT`` when the memory accepts the line that holds
its last vertex. A read returns the values of the cycle in which the core
takes the access.

6.3 Errors
----------

An access completes with ``cfg_err`` high and no effect in these cases:

* the core is in reset (``rst_n`` low) or comes out of reset while the
  access is in flight;
* the address is not in the table;
* a write to a read-only register;
* a BIST start that is refused (section 9).

An access in flight when ``rst_n`` falls completes with or without
``cfg_err``, and the reset clears its effect.

7 Resets
========

Each clock domain has its own active-low reset. Both assert asynchronously
and are released inside the block through a two-stage synchronizer. The
clocks must run during reset. The minimum lengths are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 24 cycles of ``clk`` and 4 cycles of ``reg_clk``, whichever is longer
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk`` and 4 cycles of ``clk``, whichever is longer

While ``rst_n`` is low, ``vinN_ready``, ``cap_valid``, ``mem_req_valid`` and
``mem_rsp_ready`` are low, from the falling edge of ``rst_n`` without waiting
for a clock. No vertex, capture or memory transfer takes place, and a
register access completes with ``cfg_err``. After ``rst_n`` rises, the ports
become ready within 8 cycles. An access that starts less than 4 cycles of
``reg_clk`` after ``rst_n`` rises can still complete with ``cfg_err`` and no
effect. A transfer offered in the first cycle after
the reset ends is held until ready and then taken.

A reset of ``rst_n`` alone clears all reorder state, the registers and the
head tag. Vertices and patches held before the reset are lost. The register
port keeps working and completes accesses with ``cfg_err`` until the core is
out of reset.

A reset of ``reg_rst_n`` alone clears the register port front end. ``cfg_ack``
goes low and stays low until ``reg_rst_n`` has been released. A write whose
request had reached the core domain before the reset may or may not take
effect. A request raised in the first cycle after ``reg_rst_n`` rises
completes normally within 14 cycles of ``reg_clk``. The core and every other
port carry on without a break.

8 Protocol errors
=================

A vertex or event that breaks an environment rule is handled as follows,
and sets a sticky bit in ``ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Case
     - ``ERROR`` bit
     - Outcome
   * - A vertex whose index is neither 0 nor the next expected index of the
       stream's open patch, or a vertex with index above 0 when no patch is
       open, or a vertex of the open patch with a different tag
     - [N] for stream N
     - The vertex is accepted and dropped. The open patch stays open.
   * - A vertex with index 0 while the stream's patch is still open (its last
       vertex is missing)
     - [8+N] for stream N
     - The open patch is closed with the vertices it has, as if its
       previous vertex had bit 80 set, and is output in its turn. The new
       vertex starts a new patch.
   * - A patch that completes or is spilled while the directory entry of its
       tag is still in use by another patch (complete, or spilled, and not
       yet output)
     - [16]
     - The patch is dropped whole: none of its vertices is output, and its
       storage is freed. The patch that holds the entry is unaffected.

The directory learns of a patch only when it completes or is spilled, so
the tag check compares with patches that have reached it. When two patches
with one tag are both still open, the one that completes or spills first
takes the tag and is output in its turn. The other is then checked when it
completes or spills: it is dropped with ``ERROR``[16] if the first is still
held, and otherwise it is stored as the next patch of that tag and waits
for the tag to come round. A reset of ``rst_n`` clears such a patch.

9 Memory BIST
=============

BIST runs a March C- test on all twenty macros in parallel. Writing 1 to
``BIST``[0] requests a start. The block first holds every vertex port not
ready and lets the links between slices and top settle, then checks that the
core is idle. If it is, BIST starts and the access completes without error.
Otherwise the ports are released and the access completes with ``cfg_err``. A
start while BIST runs is refused with ``cfg_err``. A start clears ``BIST``[1],
[2] and [31:12]. While BIST runs, every vertex port is held not ready and no
capture or memory transfer is started. When it ends, ``BIST``[1] (done) is
set, [2] (pass) is set when no macro failed, and the reorder state is
initialized as after a reset, except that the head tag, the registers and the
counters keep their values. The vertex ports are then released.

The failing-macro bits are numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``BIST`` bit
     - Macro
   * - 12 + 4k + b
     - Slice k, bank b (fakeram_256x128), k and b from 0 to 3
   * - 28
     - Patch directory (fakeram7_256x32)
   * - 29
     - Spill directory (fakeram7_128x64)
   * - 30
     - Refill buffer A (fakeram7_64x256)
   * - 31
     - Refill buffer B (fakeram7_64x256)

A full BIST run takes at most 4,096 cycles of ``clk``.

10 Scan
=======

In shift mode ``test_mode`` and ``scan_en`` are 1 and every chain shifts at
100 MHz. Chains never cross a clock domain. The chains are assigned as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``scan_in`` bits
     - Chains
   * - [8k+7:8k]
     - Slice k, eight chains inside the slice
   * - [47:32]
     - Top logic on ``clk``, sixteen chains
   * - [48]
     - Register port front end on ``reg_clk``

The RTL carries the scan ports with ``scan_out`` tied low. Chains are
stitched during implementation. The kit's scan flip-flop has only an
inverted output, so a value inverts at every stage, and a chain of odd
length returns its input inverted.

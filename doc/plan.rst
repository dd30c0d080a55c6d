.. ======================================================================
.. plan.rst : Sakai-SOR design plan and specification
.. ======================================================================

=====================================
Sakai-SOR design plan
=====================================

1 Design
========

Sakai-SOR (``sor_top``) is the tessellation stream-out reorderer of one
graphics engine. Eight vertex streams enter from the tessellator clusters,
patches complete out of order, and one 256-bit stream leaves for stream-out
capture with every patch in sequence order. The ports, registers and
behaviour seen from outside are specified in the interface specification.
This document gives the implementation: the units, the links between them,
the memories, clocking, floorplan and the budgets derived from the targets.

The block is built in ASAP7 at 1.06 GHz (943 ps) and is signed off at SS,
0.63 V, 100 C with 5% OCV. Hold is also met at FF. It has two levels. The
slice (``sor_slice``) is a hardened partition placed four times
(``u_slice0`` to ``u_slice3``). The top holds the four slices, the patch and
spill directories, the refill buffers, the memory port, the output merge and
the register port.

2 Slice
=======

2.1 Units
---------

The slice takes streams 2k and 2k+1 of the top as its ``vin0`` and ``vin1``.
Its units are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - Skid buffers (2)
     - Two entries each, so that ``vinN_ready`` comes from a register
   * - Stream control (2)
     - Open patch of each stream, expected index, protocol checks
   * - Slot table
     - RESIDENT_PATCHES slots: tag, first and last page, count, state. The
       last free slot is kept for the head patch
   * - Page manager
     - 64-page free list and next-page links, free-page count
   * - Write pipelines (2)
     - Bank and row of each vertex, page allocation every 16 vertices
   * - Bank arbiter
     - Single-cycle grant of the four banks: drain first, then the two
       writes and the spill in round-robin order
   * - Banks (4)
     - fakeram_256x128 behind the SRAM wrapper
   * - Drain engine
     - Two-bank beat reads on pops from the top, page and slot release
   * - Spill engine
     - Victim choice, SPILL_REQ, read-out, pass-through
   * - Event and command links
     - DONE and SPILL_REQ out, GRANT, REFUSE and FREE in
   * - BIST controller
     - March C- on the four banks

Vertex p of a page (p = 0 to 15) is stored in bank p mod 4 at row
4 x page + p div 4. A patch starts on a page boundary, so vertex i of a
patch goes to bank i mod 4, and the two vertices of one output beat are in
banks 0 and 1 or in banks 2 and 3.

2.2 Links to the top
--------------------

Every link is registered on both sides: the sender drives it from a
flip-flop and the receiver samples it into a flip-flop. Cycle counts below
are counted at the slice's ports. The following table lists the slice's
ports.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, and the core reset from the top's synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Eight scan chains
   * - ``vin0_*``, ``vin1_*``
     - 
     - 
     - As the top's vertex ports
   * - ``head_tag``
     - in
     - 8
     - Tag of the head patch
   * - ``low_water``
     - in
     - 7
     - Free-page low-water mark
   * - ``quiesce``
     - in
     - 1
     - Hold both streams not ready
   * - ``drain_pop``
     - in
     - 1
     - Read one beat
   * - ``drain_first``, ``drain_last``
     - in
     - 1
     - The pop is the patch's first, last beat
   * - ``drain_slot``
     - in
     - 6
     - Slot of the patch
   * - ``drain_valid``
     - out
     - 1
     - Beat returned
   * - ``drain_data``
     - out
     - 256
     - Vertices 2k and 2k+1, the earlier in bits [127:0]
   * - ``evt_valid``
     - out
     - 1
     - Event valid
   * - ``evt_op``
     - out
     - 1
     - 0 DONE, 1 SPILL_REQ
   * - ``evt_tag``, ``evt_slot``
     - out
     - 8, 6
     - Patch tag and slot
   * - ``evt_count``
     - out
     - 9
     - DONE: vertex count. SPILL_REQ: vertices held in pages
   * - ``evt_complete``
     - out
     - 1
     - SPILL_REQ: the victim is complete and its DONE was sent
   * - ``evt_credit``
     - in
     - 1
     - The top has taken one event from its queue
   * - ``cmd_valid``
     - in
     - 1
     - Command valid
   * - ``cmd_op``
     - in
     - 2
     - 0 GRANT, 1 REFUSE_FULL, 2 REFUSE_BUSY, 3 FREE
   * - ``cmd_tag``, ``cmd_slot``
     - in
     - 8, 6
     - Patch tag and slot
   * - ``spill_valid``
     - out
     - 1
     - Spilled vertex valid
   * - ``spill_data``
     - out
     - 128
     - Vertex
   * - ``spill_last``
     - out
     - 1
     - Last vertex of the spilled patch
   * - ``spill_credit``
     - in
     - 1
     - The top has taken one spilled vertex from its buffer
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the slice's BIST
   * - ``bist_done``
     - out
     - 1
     - High from the end of a BIST run until the next start
   * - ``bist_fail``
     - out
     - 4
     - Failing banks of the last run
   * - ``slice_idle``
     - out
     - 1
     - No open patch, no slot in use, no spill, every buffer empty. Rises
       within RESIDENT_PATCHES + 8 cycles of the last drain beat or spilled
       vertex, because a victim scan in progress holds it low
   * - ``err_index``
     - out
     - 2
     - One-cycle pulse per dropped vertex, by stream
   * - ``err_last``
     - out
     - 2
     - One-cycle pulse per missing last vertex, by stream

The links follow these rules.

Drain
   A pop in cycle n returns ``drain_valid`` and ``drain_data`` in cycle
   n + 3. The top pops the beats of one patch in order, with no pop of
   another patch between them, ``drain_first`` on the first and
   ``drain_last`` on the last, ``drain_slot`` on every pop. Pops of one
   patch may pause for any number of cycles, at any beat, while the top's
   output queue is full. The top pops only a patch whose DONE it has taken
   and that it has not granted for spill. Pops of two patches may follow
   each other in consecutive cycles. The drain has first priority at the
   banks, so the latency never varies. The slice frees each page after its
   last beat is read and the slot after the last pop.

Events
   The slice holds a credit counter that resets to 2, sends an event only
   while it is above 0, and counts it down for every event sent and up for
   every ``evt_credit`` pulse. DONE (tag, slot, count) is sent for a resident
   patch once its last vertex has been written to its bank. SPILL_REQ (tag,
   slot, count, complete) names the chosen victim. A slice has at most one
   SPILL_REQ waiting for its answer. The top takes a slice's next SPILL_REQ
   from its queue only when that slice's spill packer is empty, so a GRANT
   always finds every spill credit back; the slice may send it earlier.

Commands
   The slice accepts a command in every cycle. GRANT, REFUSE_FULL and
   REFUSE_BUSY answer the waiting SPILL_REQ and repeat its tag and slot. FREE
   discards the patch in the named slot, because its tag is still in use: a
   complete patch frees its slot and pages at once, and an open one has its
   later vertices accepted and dropped until its last, and then frees its
   slot. A FREE may answer the waiting SPILL_REQ in place of GRANT or REFUSE.
   The top answers REFUSE_BUSY to every SPILL_REQ of a complete patch without
   its own resident entry, also after a FREE for it; the slice ignores an
   answer that matches no waiting request.

Spill
   After a GRANT the slice sends the victim's vertices in index order: the
   resident part first, then the later vertices as they arrive. While the
   resident part is read out, the victim's stream is held not ready.
   ``spill_last`` marks the last vertex, which is the vertex with bit 80 set
   or, for a patch closed by a missing last vertex, the vertex before the
   restart. The slice holds a credit counter that resets to 4, sends a vertex
   only while it is above 0, and counts it up for every ``spill_credit``
   pulse. A slice has at most one patch in spill. The victim's pages are
   freed as they are read out, and its slot when the readout ends. While the
   victim's stream is held, its stream control takes no vertex from the skid
   buffer, whose ready falls once it is full, so up to two more vertices are
   taken at the port.

BIST and quiesce
   ``bist_start`` is given only while the slice is idle and quiesced. The
   slice holds both streams not ready while ``quiesce`` is high and while its
   BIST runs. At the end of a run the slice initializes its slot table, free
   lists, stream state and spill state as after a reset.

2.3 Directory-hit latency
-------------------------

The head patch is a directory hit when the directory's walker, which reads
done entries in tag order ahead of the drain, finds its done bit set while the
patch is resident in a slice, or when the head control holds it at the front
of its queue with its refill buffer full. The output must be empty at the hit.
From the hit cycle the first beat must be on ``cap_data`` within 10 cycles
(interface specification, section 5.2). The following table lists the
registers that a resident hit passes, with the hit cycle as cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Step
     - Loaded at the end of the cycle
   * - 0
     - The walker reads the head's entry from the directory macro, or takes
       it from the pending entry write
     - Walker valid, macro output
   * - 1
     - The entry enters the head control's patch queue
     - Patch queue
   * - 2
     - The head control issues the first pop to the owner slice
     - Pop link register (``drain_pop``), beat record
   * - 3
     - Pop at the slice's port
     - Slice pop register
   * - 4
     - Read of the beat's bank pair, which the drain gets first
     - Bank outputs
   * - 5
     - Bank pair selected
     - Slice beat register (``drain_data``)
   * - 6
     - Beat at the slice's port
     - Drain receive register
   * - 7
     - Beat merged with its record, output queue bypassed
     - Capture register
   * - 8
     - First beat on ``cap_data``, ``cap_valid`` high
     -

A resident hit takes 8 cycles, 2 inside the rule. Cycles 3 to 6 are the
slice's pop-to-data delay of 3 cycles, and the beat record is delayed by four
registers in the output merge to meet the data. A refilled head needs neither
the directory nor a slice. The head control issues the buffer read in the hit
cycle, and the read passes two alignment registers, the buffer macro and the
refill output register, which is the same four edges as a slice pop. The
first beat is then on ``cap_data`` in cycle 6, 4 cycles inside the rule.

The head control (``sor_head_ctrl``) holds the rule as an assertion. A
counter starts at the hit, and the capture register must be valid by its
tenth cycle. The assertion is compiled into every bench run and removed in
synthesis. A second assertion, in the output merge, checks that every slice
beat arrives with its delayed record.

2.4 Protocol rules
------------------

The protocol models needed twelve rules that the specification did not
state (Sakai-SOR protocol model checking, section 5). The following table
gives, for each rule, the module and signals that enforce it in the RTL and
how it was checked. Every rule was checked by reading the RTL against it. A
run is named as exercising a rule when the rule's case occurred in that run,
as counted by monitors on internal signals during the twelve runs of the
bench configuration. The monitors of the model cases are kept in
``tb/sor_cover.sv`` and run by ``make covers``, outside the sign-off bench,
which must not reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Rule
     - Enforced by
     - Check
   * - 1, victim's stream held while its SPILL_REQ waits
     - ``freeze0`` and ``freeze1`` of ``sor_spill_engine``, from QUIET to
       TAIL, which stop the victim's stream in ``sor_stream_ctrl``
       (``active``). QUIET sends the request only once the registered freeze
       holds and the victim's write pipeline is empty (``victim_busy``).
     - Read, exercised in every run but ``latency``
   * - 2, next SPILL_REQ taken from the queue only with the slice's spill
       packer empty
     - Not the slice, which may ask earlier. ``sor_event_arbiter`` keeps a
       SPILL_REQ in the slice's queue until the slice's packer is idle
       (``eligible``, ``packer_idle``), which means the last vertex taken,
       no line waiting and no credit owed. A GRANT therefore always finds an
       empty packer, and the slice's credit counter carries over between
       patches.
     - Read only. The hold never engaged, because the victim scan takes at
       least 38 cycles from the end of one spill to the next request
   * - 3, REFUSE_BUSY for every complete victim without its own resident
       entry, also after a FREE for it
     - ``spill_gone`` in ``sor_patch_dir``, changed as described below
     - Read, reached once in ``spill`` (case ``busy_after_drain`` of the
       protocol model document, section 4)
   * - 4, REFUSE_BUSY for the head once its DONE is taken
     - ``spill_busy`` in ``sor_patch_dir`` (``is_head``), which
       ``grant_candidate`` excludes
     - Read only. The walker's claim (rule 10) refuses such a request
       first, so the case never occurs in the bench runs (``make covers``)
   * - 5, victims of rules 2 and 3 hold a slot, rule 3 only from the DONE to
       the first pop and never the slice's head, rule 4 also for a head
       without a slot
     - ``sor_spill_engine`` scans the slot table, so every victim holds a
       slot. Rule 3 takes only RESIDENT slots (``sample_resident``), which
       turn DRAINING at the first pop (``slot_start`` of
       ``sor_drain_engine``), and skips ``sample_head``. Every age, the
       sampled slot's as well as the candidates', is counted from the
       present ``head_tag_reg``, so each comparison takes its ages from
       one head, and a patch that starts after the head has moved, up to
       255 tags after it, ranks after every earlier patch. A patch that
       opens, or whose DONE goes, in a slot that the scan has passed and
       that beats the candidate of its rule sets ``open_overtaken`` or
       ``resident_overtaken``, and so does a patch that opens in a
       candidate's slot, since the candidate has then left. ``victim_ok`` drops a victim that changed
       before its request, and ``victim_named`` sends the request only
       while the victim still holds the state of its rule, is not the
       present head (rules 2 and 3) and no later patch has overtaken it;
       otherwise the engine scans again. The victim's state is registered,
       and an event on its slot in the cycle before (``victim_moved``)
       holds the request for a cycle. A head that waits
       for a page holds its OPEN slot, because ``sor_stream_ctrl`` takes the
       slot before the page, and rule 4 names it (``head_found``,
       ``head_open``). The head no longer waits without a slot, because the
       slices' head tag now moves with the top's (``head_link`` in
       ``sor_top``), as described below.
     - Read, victims of rule 2 in every run but ``latency``, of rule 3 in
       nine runs, of rule 4 in ``full``, ``errors`` and ``release``, GRANT
       of a victim with no vertex in ``workload``, ``full``, ``spill``,
       ``stall`` and ``release``
   * - 6, flag of victim rule 1 set by REFUSE_FULL and cleared by GRANT,
       each side on its own head
     - ``refused_full`` in ``sor_spill_engine``, set by REFUSE_FULL and
       cleared by every other answer, which is not needed as stated (see
       below). The slice uses ``head_tag_reg``, the top the ``head`` of
       ``sor_head_ctrl`` (``is_head``).
     - Read, rule 1 named the head in ``full``, where one REFUSE_BUSY also
       cleared the flag
   * - 7, next patch's refill only once the head drains from its slice or
       has every buffer
     - ``next_pick`` in ``sor_refill`` needs ``~head_spilled | head_held``,
       and the engine returns to IDLE only when both parts of a split head
       have their buffers
     - Read, exercised in every run but ``latency``
   * - 8, BIST samples the idle status only after the quiesce reached every
       slice
     - ``sor_top_bist`` waits 16 SETTLE cycles before CHECK. The quiesce
       reaches the skid buffers' ready, and a vertex taken before it reaches
       ``core_idle`` through ``slice_idle_link``, within 6 cycles.
     - Read, exercised in ``bist`` and ``release``, with CHECK 17 cycles
       after the request
   * - 9, word of a SPILL_REQ replaced by a write of its tag in stage 2,
       taken from the entry write register in stage 3
     - ``stage2_effective`` and ``entry`` in ``sor_patch_dir``
     - Read, reached 3 times in ``spill`` (``make covers``), where a
       refused SPILL_REQ of another slice that wins the event arbiter puts
       the DONE and the SPILL_REQ of one victim one stage apart
   * - 10, tags from the head up to the walker and the walker's current tag
       refused busy
     - ``busy`` in ``sor_patch_dir``
     - Read, the range in ``order`` and ``full``, the current tag not
       reached
   * - 11, stage 3 waits while the entry write register is full and not
       written
     - ``stall3`` in ``sor_patch_dir`` (``write_valid & walk_port``), which
       holds every decision, not only those that write a word
     - Read, exercised in ``workload`` and ``links``
   * - 12, stage 3 decides on the done and spilled bits that stage 2 read,
       corrected by every update of its tag in the cycle before
     - ``stage3_done`` and ``stage3_spilled`` in ``sor_patch_dir``, corrected
       into ``entry_done`` and ``entry_spilled`` by stage 3's own DONE or
       GRANT (``last_accept``, ``grant_reg``, ``write_tag``), the head's
       release (``last_release``) and the spill done (``last_spill_done``).
       ``last_accept`` registers the done bit's set enable and ``grant_reg``
       the spilled bit's, so each is high exactly in the cycle after its
       decision, and ``write_tag`` loads at every DONE accepted and every
       GRANT.
     - Read. An assertion in ``sor_patch_dir`` holds the corrected bits to
       the flip-flops in every bench run, and the induction proof against
       the former directory proves it. Each correction occurs in the bench
       (``make covers``): own DONE, own GRANT and spill done in ``errors``,
       release in ``full``

Rules 3 and 5 were broken and have been changed at the cause. The patch
directory used to send no answer to a complete victim whose entry held
another patch, on the grounds that the FREE for the refused DONE had already
answered it. That FREE can reach the slice in the cycle in which the spill
engine sends the request, or a cycle earlier, before the engine waits for an
answer. The engine then waits for ever, the slice never spills again and
every BIST start is refused. A directed simulation of two patches with one
tag reproduced the hang. ``spill_gone`` now covers every complete victim
without its own resident entry. When the FREE did answer the request, the
REFUSE_BUSY that follows finds no request of that tag and slot waiting, and
the slice ignores it.

The slices used to take ``head_tag`` from the top's head register, which
advances a cycle after the transfer of the head's last beat, so a slice saw
the new head three cycles after that transfer. The next patch with the old
head's tag can reach a stream control two cycles after the transfer, and it
then counted as the head and could take the slot kept for the head. The real
head could then wait at its stream without a slot, which no victim rule of
the RTL can name, and with the spill directory full the slice would stop. In
the ``links`` run such a patch took a slot as the head 74 times, although the
real head never found every slot taken. The slices now take ``head_link``,
which advances at the transfer itself, so outside a reset their registered
copy equals the top's head in every cycle, and the monitors count no such
slot.

Rule 6 is not needed as stated. Rule 1 applies only while the head is
incomplete and waits for a page. While the head is incomplete the walker
stands at it, so no complete patch is refused busy except after a tag-in-use
error. A flag cleared by REFUSE_BUSY therefore costs at most one more
REFUSE_FULL before rule 1 names the head, and every REFUSE_FULL sets it
again.

All twelve runs pass after the changes with the same output as before,
except that ``links`` reads 3,489 lines back instead of 3,479. The check read
the slice's spill engine, slot table, stream control, skid buffer, write
pipeline, event link and drain engine, and the top's patch directory, spill
directory, event arbiter, spill packers, head control, refill engine, output
merge, top level and the start sequence of the BIST controller. The bank
arbiter, page manager, page release, memory port, register port, the March
C- sequences and the common cells were not read for it.

3 Top
=====

3.1 Units
---------

The top's own units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - Reset synchronizers
     - Two stages for each of ``rst_n`` and ``reg_rst_n``, asynchronous
       assertion; the core reset gates every port handshake at once
   * - Register front end
     - ``reg_clk`` side of the four-phase crossing, ``cfg_err`` while the core
       is in reset
   * - Register file
     - Configuration and status in the core domain
   * - Event queues and arbiter
     - Two-entry queue for each slice, round-robin into the directory
   * - Patch directory
     - fakeram7_256x32 with valid, done and spilled bits in flip-flops;
       read-modify-write pipeline that reads a tag's bits in stage 2
   * - Head control
     - Head tag, look-ahead to the next tag, DRAIN scheduling, pops
   * - Spill directory
     - fakeram7_128x64, entry allocation with the last entry kept for the
       head, per-slice spill state
   * - Spill packers (4)
     - Four-vertex buffer and line assembly for each slice
   * - Memory port
     - Request arbitration between spill writes and refill reads, response
       path
   * - Refill buffers (2)
     - fakeram7_64x256 each, filled whole and drained one line a cycle
   * - Output merge
     - Beat schedule from slices and refill buffers, output queue, capture
       port
   * - BIST controller
     - March C- on the four top macros, and the slices' BIST through the
       links

3.2 Latency from the vertex ports
---------------------------------

The interface specification (section 5.2) allows 24 cycles from the last
vertex of the head patch accepted on ``vinN`` to its first beat on
``cap_data``, with the output idle, no spill and ``cap_ready`` high. The
following table follows that vertex through the slice and the directory to
the hit, with its transfer cycle on ``vinN`` as cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Step
     - Loaded at the end of the cycle
   * - 0
     - Transfer on ``vinN``
     - Skid buffer entry
   * - 1
     - Stream control checks index and tag and issues the write
     - Write pipeline register
   * - 2
     - Bank arbiter grants the bank, and the write commits the last vertex
     - Bank, slot state complete, DONE push register
   * - 3
     - DONE push
     - DONE queue
   * - 4
     - DONE queue head read
     - DONE head register
   * - 5
     - Event link sends DONE on a credit
     - Event link register (``evt_*``)
   * - 6
     - DONE at the slice's port
     - Top event receive register
   * - 7
     - Event arbiter offers the DONE to the directory
     - Directory stage 1
   * - 8
     - Directory stage 1, the event skid
     - Directory stage 2
   * - 9
     - Directory stage 2, entry capture and read of the tag's done and
       spilled bits
     - Directory stage 3
   * - 10
     - Directory stage 3 accepts the DONE
     - Done bit, entry write register
   * - 11
     - Hit, cycle 0 of section 2.3
     -
   * - 19
     - First beat on ``cap_data``
     -

The path takes 19 cycles, 5 inside the 24-cycle figure. The bench's latency
run (``test=latency``) reports 19 cycles as the longest of its 56 patches.
Other traffic can still meet the head's DONE on the way. A tie with the other
stream's write at one bank costs a cycle, and each DONE ahead of it in its
slice's DONE queue up to 4 cycles, one turn of the event arbiter over the
four slices. The interface specification (section 5.2) bounds the head's
latency under such bursts, and the gap between resident patches, from these
rules. The second phase of the latency run, heads behind bursts of DONEs,
reaches 126 cycles (run ``done_latency``).

4 Memories
==========

All twenty macros are the kit's fakeram views, each behind a wrapper with a
BIST port. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 46

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_sliceK/.../u_bank0`` to ``u_bank3``
     - fakeram_256x128
     - 16
     - Vertex storage, one vertex a row
   * - ``u_patch_dir``
     - fakeram7_256x32
     - 1
     - Owner slice, slot, count and spill entry of each tag
   * - ``u_spill_dir``
     - fakeram7_128x64
     - 1
     - Tag, count and lines written of each spill slot
   * - ``u_refill_a``, ``u_refill_b``
     - fakeram7_64x256
     - 2
     - 64 memory lines (128 vertices) each

The kit ships no simulation model for fakeram7_128x64 and fakeram7_64x256,
and its other models OR a write into the old contents. The project's own
models (tb/models) overwrite on write. Every fakeram view has a typical
timing corner only, so timing through the macros carries a 10% derate, and
every figure that rests on these views is an estimate. Directory valid bits
are kept in flip-flops, so that a reset clears them at once.

A spilled patch owns one 4 KB spill slot of 128 lines. The line address is
the base register's upper bits followed by the slot and line numbers, so no
adder sits on the request path.

5 Clocks, resets and modes
==========================

The following table lists the clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 40

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Domain
   * - core
     - ``clk``
     - 0.943 ns
     - 10 ns
     - Slices and all top logic
   * - register port
     - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - Register front end

The clocks are asynchronous. Uncertainty is 28 ps for setup and 8 ps for
hold in both modes. Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0,
and mode ``shift`` holds both at 1.

Each domain has its own reset synchronizer in the spine, with asynchronous
assertion and two-stage release. All other flip-flops reset synchronously,
because ASAP7 has no scan flip-flop with an asynchronous reset. The core
synchronizer's output is the slices' ``rst_n``, and it gates every port
handshake at once. Each slice registers it again for its own synchronous
reset. Reset forces every clock gate open, so that gated flip-flops see an
edge during reset.

The minimum reset lengths of the interface specification follow from the
stages that each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Cycles
     - Clock
   * - Core synchronizer release
     - 2
     - ``clk``
   * - Slice local reset register
     - 2
     - ``clk``
   * - Link registers, both sides, and the longest pipeline to a port
     - 6
     - ``clk``
   * - Core reset state into the register domain, and one access cycle
     - 4
     - ``reg_clk``
   * - Register reset state into the core domain
     - 4
     - ``clk``

The core stages add up to 10 cycles, and 24 cycles of ``clk`` leave room
for the memory system, which is reset by the same signal. Four cycles of
``reg_clk`` (20 ns) let the register domain see the core reset for at
least one full cycle. ``reg_rst_n`` must be seen by the core's two-stage
synchronizer and by the register front end, so 4 cycles of each clock are
enough.

6 Clock tree and power
======================

6.1 Clock tree
--------------

The core clock enters at the top's southwest corner, where the GPU's clock
spine ends. A top trunk runs into the spine and branches late to the four
slice clock pins and the spine's leaves, because OCV acts on the unshared
part of each path. The insertion budget of 595 ps is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Before derates
     - Late derate 5%
   * - Top, clock port to slice clock pins
     - 280 ps
     - 294 ps
   * - Slice, clock pin to flip-flops
     - 250 ps
     - 263 ps
   * - Total
     - 530 ps
     - 557 ps

The 38 ps between 557 ps and 595 ps is the margin for the spine's own
leaves and for extraction. Within a slice the spread is at most 60 ps before
derates, which reads 80 ps with the early and late derates on the 250 ps
unshared branch (0.05 x 250 x 2 = 25 ps, rounded down by the shared stem).
The four slice pins match within 10 ps. Across the hierarchy, two flip-flops
in opposite slices share about 130 ps of trunk, so the unshared 400 ps adds
40 ps of derate to the 60 ps spread, which is the 100 ps target. Every
spine leaf is balanced to the latency of the routed slice's timing view.
Port registers sit on balanced branches within 20 ps of their level's mean
clock arrival, inside sign-off's 30 ps window.

6.2 Power grid and IR drop
--------------------------

The slice grid uses M1 and M2 rails, M5 straps at 2.7 um, M6 straps at
5.4 um and pins on M6. A row that ends at a bank's keep-out is fed from one
side only, so each keep-out edge that faces rows gets an M5 pair of its
own, 0.3 um from the keep-out, unless a regular pair stands within 1 um
(slice run record "Slice run: grid for the drop share"). The top adds M7
straps, a VDD and VSS pair every 5.4 um, that land on the slice pins, and
an M8 and M9 mesh of 2.0 um straps, a pair every 6.25 um, centred under
every row and column of bumps. The bumps stand on a 50 um grid over the
whole top, VDD and VSS in a checkerboard, so each rail's bumps are 70.7 um
apart. Each bump is fed as a 16 um pad, at five points along each M9 strap
of its rail under it (top run record "Top run: static drop at placement").

Static drop is linear in current, so 3% at 1.25 times the power-virus power
equals 3 / 1.25 = 2.4% at the simulated virus power. The drops of the two
levels add, so the 2.4% is shared as 2.0% for the top grid and 0.4% inside
the slice. The split is checked by an IR run at the placed stage. Power is
computed at SS with the macro powers of the requirements (3.0 mW per
256x128 and 64x256 macro, 1.2 mW per 256x32 and 128x64 macro). The slice's
bank channels are the expected hot spot, so their straps are placed closer
from the first floorplan, with tracks left for more.

7 Floorplan
===========

7.1 Slice
---------

The slice outline follows from the 54% utilization target, counted with the
four banks, and the 1.6:1 aspect ratio. The placed cells and taps take
3,466 um2 and the banks 5,618 um2 (4 x 16.72 x 84 um), so the core needs
(3,466 + 5,618) / 0.54 = 16,822 um2. A 1.6:1 die with a core margin of
1.08 um, on the site and row grid, gives the outline of the slice run record
"Slice run: outline at 54%". The following table lists the outline and the
figures of the current placement (``make slice-place``, placement summary at
SS with ideal clocks).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 166.32 x 103.95 um, 1.600:1
   * - Core
     - 164.16 x 101.79 um, 16,710 um2
   * - Banks
     - 4 x fakeram_256x128, 5,618 um2
   * - Standard cells with taps
     - 3,467 um2, 26,774 instances
   * - Utilization, banks counted
     - 54.4%
   * - Worst setup slack
     - +1.0 ps
   * - Worst hold slack, before hold repair
     - -9.2 ps

The banks stand in one row across the slice, 84 um high, from 10.03 um to
94.03 um, with about 9 um of rows above and below for the wires that cross
the row. Banks 0 and 2 are mirrored (MY), so each pair faces its bank channel
with both pin edges, and banks 1 and 2 stand back to back. Each bank has a
keep-out of 2 um. The following table lists the row from west to east.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Zone
     - From x (um)
     - Width (um)
     - Faces
   * - Input zone
     - 1.08
     - 30.00
     - Vertex pins
   * - Bank 0, MY
     - 31.08
     - 16.72
     - Channel A
   * - Channel A
     - 47.80
     - 22.00
     -
   * - Bank 1, R0
     - 69.80
     - 16.72
     - Channel A
   * - Back gap
     - 86.52
     - 4.00
     -
   * - Bank 2, MY
     - 90.52
     - 16.72
     - Channel B
   * - Channel B
     - 107.24
     - 22.00
     -
   * - Bank 3, R0
     - 129.24
     - 16.72
     - Channel B
   * - Drain and spill zone
     - 145.96
     - 19.28
     - Link pins

The input zone is meant for the skid buffers, stream control, slot table and
free list, the channels for the bank arbiter beside the bank pins, and the
drain and spill zone for the drain and spill engines and the event link.
Placement is timing-driven and not fenced into the zones. Signals route on
M2 to M6 and the clock on M4 to M6.

The slice has 746 pins on M4 and M5. The ``vin0_*`` pins take the upper half
of the west edge and the ``vin1_*`` pins the lower half. Every link pin lies
on the east edge from 6 um upward, and ``clk`` and ``rst_n`` sit at the south
end of the east edge, each wholly inside the die and centred on an M4
track, since the detailed router found no access to a pin half outside the
die or between tracks. The target check passes on the placed slice with all
728 of its items (utilization, aspect ratio, bank orientation, keep-outs,
pin sides, chains and routing layers). The slice is not yet routed.

7.2 Top
-------

The top outline is built from the slice's abstract. Two columns of two
slices stand either side of the spine, with outer channels of 4.32 um and
margins of 2.16 um at the north and south edges. The width is
2 x 4.32 + 2 x 166.32 + 80 = 421.28 um, which is 421.254 um on the site grid,
and the height is 2 x 2.16 + 2 x 103.95 + 12.15 = 224.37 um. The following
table lists the outline and the figures of the current placement
(``make top-place``, placement summary at SS with ideal clocks).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 421.254 x 224.370 um
   * - Core
     - 93,127 um2
   * - Spine
     - 80 um wide, x = 170.64 to 250.61 um
   * - Channel between the slices of a column
     - 12.15 um
   * - Standard cells with taps
     - 5,697 um2, 37,629 instances
   * - Utilization, slices and memories counted
     - 84.5%
   * - Worst setup slack
     - -49.6 ps (total -791 ps)
   * - Worst hold slack, before hold repair
     - -9.8 ps

The slices are placed as macros. ``u_slice0`` and ``u_slice1`` stand in the
west column (R0) and ``u_slice2`` and ``u_slice3`` in the east column (MY),
the even slices to the south, so every outer edge faces out. The spine is
80 um wide, against a first estimate of 60 um (run ``top_spine_width`` in the
runs table, which has no record yet). Soft blockages keep the spine's logic
out of the channels during global placement, because the channels carry the
vertex wires, the clock trunk and the port buffers.

The channel between the slices of a column is 12.15 um (45 rows), which
misses the limit of 12 um. The target check fails on it for both columns, in
the floorplan and in the placed top, and passes on everything else. With 44
rows (11.88 um) the channel met the limit, but the north slices then stood
6 nm off the top's M4 tracks, on which all slice pins lie, and the top's
detailed route stalled at their pins (run ``top_route``, section 6). The
slices now stand on a 2.16 um step, which the rows (0.27 um) and the M4
pitch (0.048 um) both divide: the channel is 10.53 um (39 rows) and the die
is 222.75 um high.

The spine memories are centered in the spine with their pins facing west,
below a capture zone of 40 um for the output merge, and 6 um apart. Each
refill buffer has 521 signal pins on M4, its read and write data on every
track of two 12.3 um bands, so the column between the south-west slice and
the buffers takes 1,042 buffer pins beside the slice's 488 spine-side
pins. Refill buffer B was mirrored to face east in trial T5 (run
``make_signoff``, section 11). Its detailed route then converged, but
global placement kept every cell on B's data pins west of it, the two
buffers share their write data and merge their read data, and the ECO's
route stalled on the 512 nets that crossed the spine between the buffers,
so B faces west again. The following table lists the memories from north
to south as the floorplan stage places them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Size (um)
     - y (um)
   * - Patch directory, fakeram7_256x32
     - 8.36 x 42.0
     - 139.63 to 181.63
   * - Spill directory, fakeram7_128x64
     - 16.72 x 21.6
     - 112.08 to 133.68
   * - Refill buffer A, fakeram7_64x256
     - 33.25 x 46.8
     - 59.14 to 105.94
   * - Refill buffer B, fakeram7_64x256
     - 33.25 x 46.8
     - 6.24 to 53.04

Each vertex port is placed on the west or east edge straight across the outer
channel from the slice pin that it feeds. The ``cap_*`` pins lie on the north
edge over the spine. The memory, register, reset and test pins lie on the
south edge, within 20 um either side of the spine, and ``clk`` enters at the
southwest corner on M5. Signals route on M2 to M7, and M8 and M9 carry power
only. The top is placed but has no clock tree, routing or IR run yet, so every
top figure above is a placement figure and not final.

8 Test
======

8.1 Scan
--------

Every flip-flop is scanned except those that sample an asynchronous reset.
These are the top's two reset synchronizers (four DFFASRHQN cells, which have
no scan twin) and the slice's local reset register (two flip-flops). All other
flip-flops are DFFHQN cells, which the flow swaps at the floorplan for the
SDFH of the same drive and Vt, and the chains are stitched after global
placement. The flip-flops of each clock are cut into bands by height, one
chain a band. The first stage of each ``sor_sync`` synchronizer is followed in
its chain by its second stage, so that it still feeds nothing else. The
following table lists the flip-flops and chains of each level, as traced
in the clock-stage netlists.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 20 22

   * - Level
     - Flip-flops
     - Excluded
     - Scanned
     - Chains
     - Length
   * - Slice
     - 3,260
     - 2
     - 3,258
     - 8 on ``clk``
     - 408 (7 chains), 402
   * - Top
     - 8,270
     - 4
     - 8,183
     - 16 on ``clk``
     - 513 (2 chains), 512 (13 chains), 501
   * - Top
     -
     -
     - 83
     - 1 on ``reg_clk``
     - 83

The chains of slice k take ``scan_in[8k+7:8k]`` at the top, so the block has
49 chains on ``scan_in[48:0]`` and 21,298 scan flip-flops. The longest chain
holds 513 flip-flops, within the limit of 600, and shifts in 5.13 us at
100 MHz. The kit's scan flip-flop has only an inverted output, and every chain
links QN to the next SI, so a value inverts at every stage. Shifted through a
whole chain, it leaves inverted from a chain of odd length (513, 501 and 83)
and true from one of even length. The chain figures are those of the scan
shift simulation (``make own-sim-checks``) on the clock-stage netlists of
both levels of an earlier run, before the patch directory's stage 3 change
(section 9.3), which adds 21 flip-flops to the top.

8.2 Memory BIST
---------------

Each level has a BIST controller that runs March C- on its macros in
parallel, one operation a cycle. The elements are up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0 and r0, which is 10 operations a row. The following
table gives the length of the march for each macro.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - Macro
     - Rows
     - Cycles alone
     - Run by
   * - fakeram_256x128 (4 a slice)
     - 256
     - 2,560
     - Slice controller
   * - fakeram7_256x32
     - 256
     - 2,560
     - Top controller
   * - fakeram7_128x64
     - 128
     - 1,280
     - Top controller
   * - fakeram7_64x256 (2)
     - 64
     - 640
     - Top controller

The top controller runs one sweep of 256 addresses for its four macros and
leaves each macro idle above its own depth, so the smaller macros finish
inside the 2,560 cycles of the patch directory. A start first holds the ports
and lets the links settle for 16 cycles, then checks that the core is idle.
The slices start one cycle after the top through the start link, and their
done flags return through the link registers. A run therefore takes about
2,580 cycles from the start request to ``BIST[1]``, which leaves about 1,500
cycles of the 4,096-cycle bound.

Each slice returns one fail bit per bank on ``bist_fail``, and the top adds
one bit for each of its four macros. The 20 bits are ``BIST[31:12]``, numbered
as in the interface specification (section 9), beside running [0], done [1]
and pass [2]. Every macro wrapper hands its pins to the controller while BIST
runs. At the top each macro's select comes from a flip-flop of its own in the
controller, so that no select net crosses the spine (section 9.3).

9 Verification and sign-off
===========================

9.1 Models and testbench
------------------------

Two Murphi models cover the reorder, spill and refill protocol
(``model/protocol.m``) and the directory's read-modify-write pipeline
(``model/directory_pipeline.m``). ``make model`` runs seven
configurations, each of which must finish without an error, and 19 runs
with one rule taken out, each of which must stop with its own error. The
runs, their figures and the counterexamples are given in Sakai-SOR
protocol model checking, sections 1 and 6.

The Python reference model (``model/sor_ref.py``) reorders the stimulus of
each case into the expected capture beats. The case generator
(``tests/gen_cases.py``) writes stimulus, gates, steps and expected beats to
``tests/cases``, and the self-checking testbench (``tb/sor_tb.sv``) drives
``sor_top`` from them. In every run the bench compares each capture beat with
the expected one (both vertices and ``cap_keep``), and checks that held
channels stay stable, that no idle cycle falls inside a patch and that every
spill write and refill read follows the spill slot rules. Some phases also
check each spilled patch against the victim rules of the interface
specification (section 5.4), using what the bench has sent and what has left.
A request leaves its slice no sooner than 38 cycles after the end of the
slice's previous spill and no later than 6 cycles before the victim's first
line, so the victim passes when the rules name it in some cycle of that
window. A patch whose slot, DONE or first pop is not yet certain in a cycle
counts both ways. Other phases allow no spill at all, and hold a stream not
ready only for one cycle at each patch start and a few bank waits (section
5.1). The following table lists the runs of the design's bench configuration
and what each adds.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Run
     - Seed
     - Checks
   * - ``workload``
     - 1
     - 200 patches on eight full streams with spill and refill active, the
       power-virus activity. Reports ``patch_drain_cycles`` (at most 32 for
       every 64-vertex patch, resident or refilled) and ``patch_gap_cycles``
   * - ``order``
     - 2
     - Patches in order, groups of eight that complete in reverse order
       across the streams, random gaps, and patches of 1 to 3, 255 and 256
       vertices
   * - ``latency``
     - 3
     - 56 patches one at a time, each within 24 cycles of its last vertex,
       then six heads behind bursts of DONEs, each within the burst bound of
       the interface specification (section 5.2)
   * - ``full``
     - 4
     - Slots, pages and spill entries run out with the head last, the head
       spilled whole, and the next patch filling both refill buffers. Then
       one-vertex patches at full rate behind the open head in its slice, and
       three-vertex patches on both streams of a slice, with slots and pages
       to spare, so no spill and one-cycle waits only
   * - ``spill``
     - 5
     - Spill-heavy traffic under a memory with stalls, then a slow memory.
       Then victims chosen under a low-water mark of 64 while the head moves
       one patch a cycle, complete and open candidates at both ends of the
       slot table
   * - ``stall``
     - 4
     - ``cap_ready`` in bursts, at random and slow, with random and slow
       memory
   * - ``errors``
     - 7
     - Index errors, missing last vertices and tags in use, with their
       ``ERROR`` bits and outputs, and duplicates whose DONE meets the
       original's DONE, GRANT or spill done in the directory
   * - ``registers``
     - 8
     - Reset values, access rights, unmapped addresses, access during a core
       reset, ``SPILL_BASE``, ``LOW_WATER`` at 127 and 0, busy status, and
       every access within 12 ``reg_clk`` cycles
   * - ``resets``
     - 9
     - Each reset alone and both together in mid-traffic, with refill reads
       outstanding, ports low during reset and ready within 8 cycles, and an
       access in the first cycle after each reset
   * - ``bist``
     - 10
     - Idle start, refused start, head tag kept through BIST, a vertex offered
       around each start, ports held while BIST runs, and the 4,096-cycle
       bound
   * - ``release``
     - 11
     - Dropped patches of two and four pages on every stream, every page
       and slot back in use, open duplicates discarded, slices near their
       slot limit, drains out of slot order, and an open head spilled with
       the memory held. Then a spilled head that leaves while its slice
       chooses the next victim, with the patch behind it waiting for a page
   * - ``links``
     - 12
     - One stream of each slice crossing page boundaries while the other
       opens one-vertex patches, spilled patches closed early, and both
       streams of a slice ending patches in or near one cycle. Then older
       two-vertex patches that complete and send their DONE while their slice
       chooses the next victim

All twelve runs pass on the current RTL (``make bench``). The workload
run gives ``patch_drain_cycles`` 32 over 92 timed patches, 37 of them
refilled, and ``patch_gap_cycles`` 0. The same bench serves the slice
level, with ``u_slice0`` as the instance under test.

9.2 Sign-off
------------

Sign-off is ``signoff run`` on ``signoff/sor_slice.toml`` and
``signoff/sor_top.toml``. Each configuration includes its level's limits and
names the modes with their constraints, the port budgets, the macros and
their models, the scan ports added in layout and the reset and register
crossings. The top's configuration also plants two faults (a stuck bank bit
and a swapped drain priority), each of which the bench must catch. CI
(``make ci``) runs the function checks (lock, design, bench and mutants) of
both levels, the slice flow through global placement with its integration
checks, the target check, and the early checks on the slice's global
placement and the top's synthesized netlist. No level has been through the
full sign-off yet.

The project's own target check (``flow/check_targets.tcl``) holds a placed
database and the flow's settings to the floorplan and scan targets of
sections 7 and 8. The project's own sign-off scripts run after the command
in ``make signoff``: flat timing across the hierarchy with both netlists and
each level's extraction at every mode and corner, clock insertion delay and
skew measured flat at SS with derates, the final layout targets (outline,
utilization, channels, pins, Vt mix), the scan shift simulation through
every chain, the four-state reset simulation, and the bench's BIST run with
the march counted at every macro's pins, also with the bank model's stuck
bit (``checks/``). Each was
seen to fail on a generated bad input (``make check-timing-bad-inputs``,
``make bad-scan-link`` and the other ``bad-*`` targets). An unmet figure
is listed in ``signoff/pending`` under a key without a colon.

9.3 RTL freeze
--------------

The RTL is frozen at commit 9a0ee6f, the last commit that changed
``rtl/``. After the freeze an RTL change needs a reason from a report, a
review or a failing test, stated in its commit, with the report line that
called for it.

The first layout pass asked for no RTL change up to its clock stages. The
path from ``rst_n`` to ``vin0_ready`` and ``vin1_ready`` (-15.5 ps at the
slice's clock stage) came from the reset's input delay, which launched at
the mean clock arrival while its bound ignores the capture latency; the
constraint was corrected (+263 ps). Two report lines of that pass may still
call for a change after the freeze:

* the slice's ``bist_enable`` register drives the write data of all four
  banks through a chain of about twenty repeaters (-8.3 ps after repair at
  global route, run ``slice_route``), which a copy of the register per bank
  pair would shorten;
* the top's memory request register loads through a clock gate whose
  enable depends on ``mem_req_ready``, an input with a 425 ps budget, while
  the gate clocks 185 ps before the registers' mean (-81.1 ps at the top's
  clock stage, run ``top_clock_balance``).

Changes after the freeze:

* The slice's local reset is a two-stage synchronizer with asynchronous
  assertion (``sor_reset_sync``, as at the top), whose output cuts the
  vertex ports' ready and drives the synchronous clears. The ready cut
  took ``rst_n`` itself, which then reached the skid buffers' clock-gate
  enables and valid registers. Report line (sign-off ``crossings`` of the
  routed slice, run ``signoff_first_pass``): "rst_n reaches
  u_skid0.u_head_gate.u_icg.ENA, which is no flip-flop, ... and 7 more".
  The ports' ready still falls with ``rst_n`` without waiting for a
  clock (interface specification, section 7); the clears now start with
  ``rst_n`` rather than two edges after it, and still end two edges after
  it rises.
* The top's beat record no longer registers keep bit 0, which is always
  set: the head control stores only the high half's flag, and the output
  merge's delay line and queue entries store record bits 10 to 1, with
  bit 0 tied to 1. Synthesis had removed the constant registers (their
  inputs are constant), so the netlist's ``capture_record[0]`` took a
  constant next state where the RTL read the removed registers. Report
  line (sign-off ``rtl`` of the routed top, run ``make_signoff``,
  section 4): "1 of 8257 registers' next states differ from the RTL:
  cap_keep[0]", with "11 registers of the RTL have no partner:
  u_output.fifo_record[55], u_output.fifo_record[44], ...". The ports
  see the same values.
* The spill directory's busy bits take an allocation one cycle late,
  from a register of ``allocate`` and one of the allocated index, and
  the free-entry search and the releases read the merged vector, which
  equals the former busy bits in every cycle. ``allocate`` ends the
  patch directory's stage 3 decision and had fanned out to all 128 bits.
  Report line (sign-off ``slack`` of the routed top, run
  ``make_signoff``, section 5): "-0.063698 ns (at least 0),
  u_directory.stage3_event[6]$_DFFE_PP_/QN to cmd_slot[2]$_DFFE_PP_/D;
  801 of 18455 endpoints miss, by 20.34 ns in all". Of these, 128 are
  the busy bits, the worst ``u_spill_directory.busy[30]`` at -29.3 ps
  from ``u_directory.stage3_event[6]`` through 14 levels of logic (run
  ``top_setup_paths``). The spill directory's ports see the same values,
  by an induction proof of the old module against the new one.
* The slice's BIST keeps one copy of its march flag for each bank
  (``u_bank0.bist_enable`` to ``u_bank3.bist_enable`` in the netlist),
  beside the flag that runs the controller, all with the same next state
  and on the banks' clock. A keep attribute stops Yosys from merging
  them, and the scan swap takes them as ordinary flip-flops. Report
  line (route stage, run ``slice_route``): "after repair setup -8.3 ps
  (TNS -8.3), hold +8.0 ps", where the worst path ran from
  ``bist_enable`` to the write data of bank 2 through 21 repeaters. The
  trial of run ``slice_clock_tree`` (section 7) left its hold miss at the
  bank inputs from the same register, -19.7 ps at bank 2's ``wd_in[9]``.
  In the sign-off of the routed slice (run ``make_signoff``, section 5)
  the path still passes 18 repeaters and meets, by 43.6 ps at SS at
  ``u_bank2.u_ram/wd_in[17]`` and by 17.3 ps of hold at FF at
  ``u_bank2.u_ram/addr_in[5]``, so that run's hold report names no bank
  input. The slice's ports see the same values, by an induction proof of
  the controller against its former version.
* The patch directory's stage 3 decides on the done and spilled bits of
  its tag that stage 2 read from the flip-flops and passed on with the
  event, and no longer decodes its tag to read them. Every update that
  can land between the read and the decision is registered with its tag
  for one cycle and applied to the carried bits: stage 3's own DONE or
  GRANT, the head's release and the spill done of the memory port. The
  release comes a cycle after the patch's last beat has left the capture
  port (``release_reg`` in ``sor_output_merge``). The decision then needs
  three tag compares where it had a 256-way read, and it is taken in the
  same cycle on the same bits. Report line (sign-off setup report of the
  routed top at SS in func, run ``make_signoff``, section 5, commit
  eda152b): "-0.0637 slack (VIOLATED)" from
  ``u_directory.stage3_event[6]$_DFFE_PP_`` to ``cmd_slot[2]$_DFFE_PP_``,
  and "-0.0601 slack (VIOLATED)" from the same register to
  ``u_directory.done[179]$_SDFF_PP0_``. The spill directory's entry above
  quotes the first line from the slack check of the same run, which
  predates both earlier changes. Of that run's 801 failing register
  endpoints, 716 start at stage 3, through 12 to 14 levels of logic, and
  28 at the walker's tag (run ``top_setup_paths``, section 2). The 716
  include the 128 busy bits that the spill directory's change took off
  the decision, so 588 remained on the RTL before this change: 513 in the
  patch directory, 54 command registers, and 21 grant registers and the
  spill directory's free count and index valid. In the top synthesized
  before and after this change and timed at SS without wires, the worst
  path from stage 3 falls from 664 to 622 ps, and every endpoint group
  gains 29 to 115 ps (run ``top_setup_paths``, section 8.3). The routed
  slack after the change has not been measured. The walker's 28 paths
  are not changed, and its tag now starts the worst synthesized path to
  the done bits (623 ps). No change is planned for them before the next
  routed run. The directory's ports see the same values, by an induction
  proof of the old module against the new one.
* The top's BIST keeps one copy of its MARCH state for each spine
  memory, and ``bist_enable`` is a vector with one bit each for the patch
  directory, the spill directory and refill buffers A and B
  (``u_directory.bist_enable``, ``u_spill_directory.bist_enable``,
  ``u_refill.u_refill_a.bist_enable`` and
  ``u_refill.u_refill_b.bist_enable`` in the netlist). The copies are set
  and cleared on the edges where the state register enters and leaves
  MARCH, and ``clear`` resets them with the state register, so each
  equals ``state == MARCH`` in every cycle. A keep attribute stops Yosys
  from merging them, and the scan swap takes them as ordinary
  flip-flops. The former decode drove about 700 mux selects, and since
  both refill buffers saw the same select and data, synthesis had merged
  their muxes into one per bit, whose output wire reached both buffers. In
  trial T5 on commit 25ff954, extraction before its ECO (run
  ``make_signoff``, section 11), the worst setup paths at SS ran from the
  state register through ``bist_enable``, an inverter, an AND3x4 and six
  BUFx16f buffers into the refill buffers' write data, -570.4 ps at
  ``u_refill.u_refill_b.u_ram/wd_in[235]`` and -264.2 ps at
  ``u_refill.u_refill_a.u_ram/wd_in[86]``. In the synthesized top the two
  buffers now share none of their 256 write data nets, where they shared
  all 256 before. The routed slack after the change has not been measured.
  The BIST's ports see the same values, by an induction proof of the old
  module against the new one.

10 Size
=======

10.1 Slice
----------

RESIDENT_PATCHES moves the slice's size most, and its legal range is 24 to
48. The following table gives the slice's cells and flip-flops at the three
values, from the project's synthesis at SS with the kit's mixed Vt
(``make slice-sizes`` on the current RTL). The counts are the synthesis
totals, with the four banks, buffers and inverters.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - RESIDENT_PATCHES
     - Cells
     - Flip-flops
     - Against 24,000
   * - 24
     - 22,031
     - 3,042
     - -8.2%
   * - 32
     - 23,422
     - 3,260
     - -2.4%
   * - 48
     - 29,812
     - 3,816
     - +24.2%

The value 32 gives the count nearest the planned 24,000 cells per slice and
is kept. A first sweep on an earlier revision of the RTL gave 22,287, 24,346
and 28,674 cells and the same choice. Without the banks, its 2,100 buffers and
one tie cell, the slice has 21,317 logic cells at 32.

10.2 Top
--------

The top's own logic synthesizes to 28,480 standard cells with 8,302
flip-flops (``make build/sor_top/synth.v`` on the current RTL), about twice
the planned 14,000 cells. Before the BIST's copies of its MARCH state it gave
27,518 cells and 8,298 flip-flops, and without the assertion on the patch
directory's carried bits as well 26,843 cells and the same flip-flops (run
``top_setup_paths``, section 8.3). The copies add four flip-flops and a
second set of write data muxes for the refill buffers. Synthesis removes the
assertion, so the rest of each difference comes from ABC's mapping of the
flattened top, which moves with any change of its input. The four slices and the four spine
macros are not counted. The estimate left out the wide data registers that the
function needs. The drain receive registers are the top side of the registered
drain links, the output queue holds the beats in flight when ``cap_ready``
falls, and the spill packers let every slice spill at once. The following
table lists the flip-flop groups, counted by register name in an earlier
synthesized top netlist with 8,262 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Group
     - Flip-flops
     - Contents
   * - Spill packers (4)
     - 2,617
     - Four-vertex buffer, two line addresses, tags and counts for each
       slice
   * - Output queue and capture register
     - 1,879
     - Six 267-bit entries and the capture register, each a 256-bit beat
       and its record, with pointers
   * - Drain receive registers
     - 1,024
     - One 256-bit beat for each slice
   * - Memory port and refill data
     - 768
     - Request data, response data and the refill output register, 256
       bits each
   * - Done and spilled bits
     - 512
     - Two bits for each of the 256 tags
   * - Other
     - 1,462
     - Directory pipeline, event queues, head control, registers, BIST
   * - Total
     - 8,262
     -

With four slices of 23,418 standard cells, the block held 122,167
standard cells in an earlier synthesis run.

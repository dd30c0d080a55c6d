.. ======================================================================
.. protocol_model.rst : Murphi models of the reorder protocol
.. ======================================================================

=====================================
Sakai-SOR protocol model checking
=====================================

1 Models
========

Two Murphi models check the reorder protocol at the smallest sizes at which
its requests collide. ``model/protocol.m`` holds the messages between the
slices and the top, the patch and spill directories, the refill buffers and
the memory. ``model/directory_pipeline.m`` holds the patch directory's
read-modify-write pipeline cycle by cycle. Both check ownership, data, order
and deadlock, and both stop on any message that the receiving state does not
expect.

``make model`` runs rumur on each configuration, compiles the checker with
``cc -O2 -mcx16 -march=x86-64`` and runs it on 4 threads unless ``THREADS``
is set. A run fails on an invariant, an error or an assertion, and on a
deadlock, which rumur reports for a state in which no rule can fire. The
rules of the specification and those that the models needed can be taken
out again through the constant ``OMIT``, and ``make model`` also runs each
such variant and fails unless it stops with its own error (section 6). The
one exception is ``pipeline_spill``, which takes out the correction for a
spill done and must finish without an error (section 6.19). Generated
models, checkers and logs are placed in ``build/model``.

The following table lists the runs of the last ``make model``
(``make -C model THREADS=3``), each on 3 threads of the shared 15-core
machine. The whole target, with the 19 counterexample runs and all
compilations, took 15 min 4 s.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 12 36

   * - Configuration
     - States
     - Time
     - Memory
     - Result
   * - ``protocol``
     - 9,739,803
     - 191 s
     - 745 MB
     - No error, no deadlock
   * - ``protocol_pages``
     - 4,038,114
     - 77 s
     - 326 MB
     - No error, no deadlock
   * - ``protocol_marks``
     - 5,224,798
     - 104 s
     - 396 MB
     - No error, no deadlock
   * - ``protocol_link``
     - 584,192
     - 24 s
     - 47 MB
     - No error, no deadlock, drain proved
   * - ``protocol_bist``
     - 1,435,494
     - 21 s
     - 109 MB
     - No error, no deadlock
   * - ``directory_pipeline``
     - 15,252,505
     - 72 s
     - 852 MB
     - No error
   * - ``pipeline_spill``
     - 15,252,505
     - 77 s
     - 855 MB
     - No error, without the correction for a spill done

2 Protocol model
================

2.1 Design
----------

The environment gives each patch in sequence to one of the four streams, at
most a window of patches ahead of the head, and each stream sends the
vertices of its oldest unfinished patch in index order. A patch has one or
two vertices, and the stream decides at each vertex whether it is the last.
The capture port compares every vertex that leaves with what the stream
sent, so the model carries a vertex as its tag, index and last mark.

A slice takes a vertex in one step. The first vertex needs a slot and a page,
the last free slot being kept for the head, and every later vertex a page. A
slice raises SPILL_REQ when its free pages are below ``LOW_WATER`` or a vertex
finds no free slot or page for it, and chooses the victim by the four rules of
the interface specification (section 5.4). Events go to the top through a
queue of two credits, commands come back one at a time, and the spilled
vertices cross the spill link and packer with one credit. A granted victim is
read out from its pages first and then passes through from its stream.

The top holds the patch directory as a table that changes at once, and the
spill directory with its last free entry kept for the head. A spill entry
owns one spill slot in memory. The memory takes writes and reads in any
order, keeps the written data, and answers reads in order. The two refill
buffers hold one line each, so a two-vertex patch fills A with its line 0
and B with its line 1 and starts to drain only with both full. The buffers
serve the head first and the next patch after it. The head control drains
the head and then the next patch, through one queue of pops and buffer reads
in issue order. A BIST request quiesces the slices, samples their idle
status once the quiesce has reached them, checks that the core is idle, and
then clears all reorder state except the head tag.

The following table lists the messages and the states in which they are
expected. Any other arrival stops the run with the error shown.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Message
     - Expected when
     - Error otherwise
   * - DONE
     - The directory entry of the tag is empty
     - ``DONE for a tag in use``
   * - SPILL_REQ, complete
     - The entry is resident in this slice, else it is refused busy
     - (decided rule 3 of section 5)
   * - SPILL_REQ, open patch
     - The entry is empty
     - ``SPILL_REQ of an open patch already in the directory``
   * - GRANT, REFUSE_FULL, REFUSE_BUSY
     - The slice waits for the answer to a SPILL_REQ of that tag
     - ``command without SPILL_REQ``, ``command for another patch``
   * - Spilled vertex
     - The slice's spill is granted, tag and index follow the lines written
     - ``spill vertex without GRANT``, ``spill vertex of another patch``,
       ``spill vertex out of order``
   * - Pop
     - The slot has sent its DONE and the pop is the next index
     - ``pop of a slot not done``, ``pop out of order``
   * - Memory response
     - Its refill buffer waits for data
     - ``response for a buffer not waiting``
   * - BIST start at a slice
     - The slice holds nothing
     - ``BIST start wipes an accepted vertex``

The following table lists the properties.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - Check
   * - Ownership
     - A patch holds at most one slot in all slices and at most one spill
       slot. A resident directory entry names a slot that holds the patch
       with its DONE sent and no spill slot, a spilled entry names its spill
       slot, a spilled patch holds no slot, and a refill buffer holds only a
       spilled patch.
   * - Data
     - Every captured vertex has the tag, index and last mark that its stream
       sent. A refill read of a line not yet written returns stale data,
       which the capture port rejects.
   * - Order
     - Patches leave in sequence order, vertices in index order.
   * - Deadlock
     - No reachable state is stuck. A SPILL_REQ that repeats a refused one
       and would be refused again is left out, so that a livelock of
       refusals shows as a stuck state. In ``protocol_link`` rumur also
       proves that from every state the window can drain.

2.2 Configurations
------------------

The configurations share the model and change its constants. The following
table lists them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Sizes and purpose
   * - ``protocol``
     - 2 slices with 2 streams each, 2 slots and 2 pages a slice, a window
       of 3 tags, patches of 1 or 2 vertices, 2 spill entries with 1 kept for
       the head, 2 refill buffers, 2 event credits, 1 spill credit, 1 pop in
       flight, ``LOW_WATER`` 0 and 1, ``head_tag`` seen by the slices at once
   * - ``protocol_pages``
     - As ``protocol`` with 1 page a slice, so that one vertex of the head
       fills its slice
   * - ``protocol_marks``
     - As ``protocol`` with 3 pages and ``LOW_WATER`` 1, so that the slots
       can fill while the pages stay above the mark
   * - ``protocol_link``
     - A window of 2 tags, with ``head_tag`` reaching the slices through a
       register, so that a slice may act on an older head
   * - ``protocol_bist``
     - A window of 2 tags with one BIST request in each trace

2.3 Left out
------------

The model leaves out the following.

* A window of 4 tags with 3 spill entries. An early version of the model
  at that size explored 40 million states in 15 minutes without finishing.
  With 3 tags and 2 entries every entry but the reserved one still fills,
  and every case of section 6 occurs.
* Patches of more than 2 vertices, lines of 2 vertices, ``cap_keep``, the
  packer's line assembly and the four spill credits. A page and a line each
  hold one vertex.
* Cycle timing, skid buffers, bank arbitration, the hit latency and the
  event arbiter's order. These are checked by the bench.
* The delay of ``head_tag`` in the 3-tag configurations, which
  ``protocol_link`` covers at 2 tags.
* FREE, the protocol errors of the interface specification (section 8),
  reset and the register port.
* More than one BIST request in a trace, and the BIST run itself, which is
  one step.
* ``LOW_WATER`` values above 1.

3 Directory pipeline model
==========================

3.1 Design
----------

The model follows the pipeline of the design plan (section 3.2) and fixes
its port and its bypasses. The patch directory word (owner, slot and count, or the
spill index) sits in the single-port macro, and the valid, done and spilled
bits in flip-flops. The following table lists the stages.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - 1
     - Event skid front. A SPILL_REQ issues its macro read when it gets the
       port, and waits otherwise. DONE needs no read.
   * - 2
     - Entry capture from the macro, and read of the tag's bits
   * - 3
     - Decision on the bits carried from stage 2, corrected by the updates
       of the cycle before, and on the newest word. The bits change at the
       end of the cycle, and the word goes to the entry write register.
   * - Entry write
     - The register writes the macro when it gets the port
   * - Walker
     - Reads the next entry in tag order once its done bit is set, from the
       entry write register when that holds the tag, else through the port,
       into a patch queue of 2
   * - Head control
     - First pop of the queue front in a later cycle, and release of the
       entry in any cycle after that, which clears its bits. The RTL
       releases a cycle after the patch's last beat has left the capture
       port.

The port goes each cycle to any one of the entry write, the walker and a
SPILL_REQ read, so every priority is covered. The memory side sets the done
bit of a spilled patch directly, at most once a cycle. The slices send DONE
and SPILL_REQ in any order that the protocol allows, and at most one
SPILL_REQ each.

Stage 3 carries the bits of its tag as they stood in the cycle before, as
stage 2 read them or as stage 3 corrected them while its event waited.
Three updates can land in between: stage 3's own decision, the release of
the head and a spill done. Each is kept with its tag for one cycle and
applied to the carried bits before the decision. The release is applied
first and the other two after it, as in the RTL's bit registers, where a
set wins over a release of the same tag. The model's own flags take the
release after the decision, which makes no difference, because a release
never meets another update of its tag in one cycle. The head is released
only after its first pop, so its entry is valid and committed to the drain.
A DONE of the head then stops the model with ``DONE for a valid entry``, a
SPILL_REQ of it is refused busy, and a released patch has no spill under
way.

3.2 Checks
----------

Beside the pipeline the model keeps an atomic directory table that changes
at each decision. Stage 3 must decide on the same bits as the flip-flops
hold, every SPILL_REQ decision must equal the one taken on the table, and a
DONE must never find its entry valid. Every entry that the
walker takes must equal the table. After every cycle the bits must match
the table, and the word must match it once its write has left the register.

3.3 Left out
------------

The model has 3 tags and 2 slices, and one field stands for owner, slot and
count, which DONE writes together. It leaves out the spill directory, so
REFUSE_FULL, and FREE, BIST and the event arbiter, whose events enter the
skid one a cycle.

4 Bench cases
=============

Each counterexample of section 6 has a bench case that drives its trace at
full size from the ports, with back-pressure, memory latency,
``mem_req_ready`` held low or the order of patches setting the timing. The
following table lists the run (``test=NAME``) that holds each case and the
checks that stand against it.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - Counterexample
     - Run
     - Case
     - Check
   * - ``r1_head_slot``
     - ``full``
     - All slots of one slice taken by one-vertex patches at ``LOW_WATER``
       0 before the head's first vertex, and the head arriving as the slots
       run out
     - Every patch captured in order with no idle cycle ahead of a done
       and resident patch, and the stall watchdog, which stops the run
       after 40,000 cycles without a transfer
   * - ``r2_head_victim``
     - ``full``
     - Head partly resident while 220 short patches hold every spill entry
       but the reserved one
     - The head's beats come from memory (``STEP_SPILLED``), and the stall
       watchdog
   * - ``r3_stream_order``
     - every run
     - Rising sequence order on each stream
     - The case generator refuses a stream that breaks the order
   * - ``r4_whole_spill``
     - ``full``
     - Head of 256 vertices spilled whole after its resident part, and a
       head of 200 vertices spilled open with vertex 20 held back
     - Line n of a spill slot holds vertices 2n and 2n+1, and every captured
       vertex equals the one sent
   * - ``r5_done_at_write``
     - ``spill``, ``release``
     - Spills and refills under memory stretches, slow memory and
       ``mem_req_ready`` held low
     - The memory model fails any read of a slot before the line with the
       patch's last vertex is written, and ``SPILL_COUNT`` is compared
   * - ``victim_rule_1``
     - ``full``
     - Four complete 256-vertex patches fill the head's slice while 127
       patches are spilled
     - ``STEP_SPILLED`` on the head, and the stall watchdog
   * - ``buffer_order``
     - ``full``
     - Head spilled open while the next patch of 200 vertices is spilled
       and takes both refill buffers
     - ``STEP_SPILLED`` on both, the no-gap check inside a patch, and the
       stall watchdog
   * - ``bist_head_kept``
     - ``bist``
     - BIST after patches 0 to 99, then traffic from patch 100
     - ``STATUS`` shows head tag 100 and ``PATCH_COUNT`` 100 after the run,
       and the capture order from patch 100
   * - ``bist_quiesce``
     - ``bist``
     - 32 BIST starts, each raced against one vertex offered 0 to 63 cycles
       of ``clk`` after the request
     - Either the start is refused or the vertex is held off, and every
       vertex is captured
   * - ``victim_held``
     - ``spill``
     - 120 two-vertex patches in slices 1 to 3 at ``LOW_WATER`` 127, the
       last vertex of each delayed by 0 to 42 cycles, behind a late head
     - ``ERROR`` reads 0 and every patch is captured whole. A DONE taken for
       a spilling patch would set ``ERROR`` [16] and drop it. With the
       freeze taken out the spill lines hold the wrong vertices.
   * - ``spill_drained``
     - ``spill``
     - Six rounds in which slice 1 spills patches of 1 to 5 vertices back
       to back while ``mem_req_ready`` is held low
     - The spills of one slice reach memory one after the other, every
       vertex is captured, and the stall watchdog, which stopped the run
       when the event queue no longer waited for the packer
   * - ``busy_after_drain``
     - ``spill``
     - Capture held, slice 1 holding the head, a complete next patch and a
       third patch spilled open. The slice asks to spill the next patch
       while its packer holds the third patch's lines with ``mem_req_ready``
       low. The capture port is released, and the memory only after the
       next patch has left.
     - ``STEP_RESIDENT`` on the head and the next patch, no spill of a
       patch that has left the capture port, and ``STATUS`` idle at the end
       of the phase, which failed when the request went unanswered
   * - ``victim_rule_4``
     - ``full``, ``spill``, ``release``
     - Open head alone in its slice at ``LOW_WATER`` 127
     - ``STEP_SPILLED`` on the head, and a memory request waiting while
       ``mem_req_ready`` is held low
   * - ``head_busy``
     - ``full``
     - Capture held, slice 1 holding a head and a next patch of 64
       vertices each and a third patch spilled open. The slice asks to
       spill the next patch while its packer holds the third patch's lines
       with ``mem_req_ready`` low. The capture port is released until the
       head has left and is then held again, and the memory is released
       while the next patch is the head.
     - ``STEP_RESIDENT`` on the head and the next patch, ``STEP_SPILLED``
       on the third patch
   * - ``pipeline_bypass``
     - ``spill``
     - Capture held, slices 0, 2 and 3 each asking again and again to spill
       a patch queued behind the head, and 40 rounds in slice 1 of an open
       victim and a two-vertex victim whose last vertex arrives 33 to 37
       cycles after its first. Its DONE leaves 3 cycles ahead of its
       SPILL_REQ, and a refused request that wins the event arbiter ahead
       of the DONE puts the two events one stage apart.
     - The cover build's table, which fails a SPILL_REQ refused on a stale
       entry, and a spill count of 80 for the phase
   * - ``pipeline_claim``
     - ``full``
     - Head of 64 vertices held at the capture port, the next patch
       complete alone in slice 1 at ``LOW_WATER`` 127, and the patch after
       it spilled open, so that it is prefetched once the head leaves. Slice
       1 asks again and again to spill the next patch while the walker has
       queued it. Four settle times.
     - ``STEP_RESIDENT`` on the next patch, and the capture check in
       ``order``
   * - ``pipeline_walker``
     - ``latency``
     - 56 patches each started after the previous one has left, so that
       the walker waits at every tag when its DONE is decided
     - The capture check and the 24-cycle latency of every patch
   * - ``pipeline_own_update``
     - ``errors``
     - A patch of 3 vertices in slice 1, and a one-vertex duplicate of it
       in slice 2 whose vertex is accepted 1, 2 or 3 cycles after the
       original's last, so that the two DONEs can reach the directory back
       to back. Then an open patch of 6 vertices that slice 1 spills at
       ``LOW_WATER`` 127, and a one-vertex duplicate in slice 2 offered 36
       to 39 cycles after the original's first vertex, so that its DONE
       reaches stage 3 1 to 3 cycles after the GRANT.
     - The duplicate is dropped with its tag-in-use error, the original is
       captured, and the order of the two vertices is checked. The spilled
       originals leave from memory (``STEP_SPILLED``).
   * - ``pipeline_release_update``
     - ``full``
     - As ``head_busy``, with a next patch of 3 vertices that leaves right
       behind the head. The memory is released
       23 to 31 cycles after the capture port, so that the held SPILL_REQ
       of the next patch reads its bits in stage 2 around the cycle of its
       release.
     - ``STEP_RESIDENT`` on the head and the next patch. A GRANT of the
       next patch would spill a patch that has left.

Each rule was then taken out of a scratch copy of the RTL, and the runs
that hold its case were repeated. The following table lists the first
failure of each. The change for ``r4_whole_spill`` has no single place in
the RTL and was not made.

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 32

   * - Counterexample
     - Rule taken out
     - Run
     - First failure
   * - ``r1_head_slot``
     - Last free slot kept for the head
     - ``full``
     - 13 idle cycles ahead of a done and resident patch
   * - ``r2_head_victim``
     - Head never refused for lack of an entry
     - ``full``
     - Stall watchdog
   * - ``r5_done_at_write``
     - Spilled patch done when its last line is offered, not accepted
     - ``spill``
     - ``SPILL_COUNT`` reads 24, expected 16
   * - ``victim_rule_1``
     - Victim rule 1
     - ``full``
     - Stall watchdog
   * - ``buffer_order``
     - Next patch's refill waits for the head's buffers
     - ``full``
     - None. The head control's queue holds the head ahead of the next
       patch, and the head is picked first, so the condition is redundant.
   * - ``bist_head_kept``
     - Head tag kept through BIST
     - ``bist``
     - ``STATUS`` shows head tag 0, expected 100
   * - ``bist_quiesce``
     - Settle time ahead of the idle check
     - ``bist``
     - Stall watchdog, after a vertex taken at the start was wiped
   * - ``victim_held``
     - Freeze of the victim's stream
     - ``spill``
     - A spill line holds the wrong vertex
   * - ``spill_drained``
     - SPILL_REQ held until the slice's packer is idle
     - ``spill``
     - Stall watchdog in the phase of the case
   * - ``busy_after_drain``
     - Answer to a complete victim with an empty entry
     - ``spill``
     - ``STATUS`` busy at the end of the phase. With the victim granted
       instead, a spill of a patch that has left.
   * - ``victim_rule_4``
     - Victim rule 4
     - ``full``, ``spill``, ``release``
     - ``STEP_SPILLED`` on the head, and no memory request waiting while
       ``mem_req_ready`` is low
   * - ``head_busy``
     - REFUSE_BUSY of a complete head
     - ``full``, ``spill``
     - None. When a SPILL_REQ of a done head is decided, the walker has
       queued the head or is reading it, so rule 10 refuses it as well, and
       the rule is redundant in the RTL.
   * - ``pipeline_bypass``
     - Word bypass in stages 2 and 3
     - ``spill``
     - The cover build's table stops the run with a SPILL_REQ refused on a
       stale entry. The bench alone passes, because the slice asks again
       and is granted.
   * - ``pipeline_claim``
     - Tags up to the walker refused busy
     - ``full``, ``order``
     - ``STEP_RESIDENT`` on the next patch, and a captured vertex that
       differs in ``order``
   * - ``pipeline_walker``
     - Walker bypass
     - ``latency``
     - First beat of the first patch with the wrong ``cap_keep``
   * - ``pipeline_own_update``
     - Correction of the stage 3 bits for its own DONE or GRANT
     - ``errors``
     - A captured beat with the wrong ``cap_keep``, because the duplicate's
       DONE was taken on an empty entry and its word replaced the
       original's
   * - ``pipeline_own_update``
     - Correction for its own GRANT alone
     - ``errors``
     - A captured vertex that differs (beat 308), because the duplicate's
       DONE was taken on the spilled entry. The cover build's table stops
       the run earlier, on a SPILL_REQ refused on a stale entry.
   * - ``pipeline_release_update``
     - Correction for a release
     - ``full``
     - Spill of a patch that has left the capture port. The cover build's
       table stops the run earlier, on the GRANT of a complete patch
       without its resident entry.

The correction for a spill done was taken out as well. The bench's own
checks still pass, because a duplicate's DONE finds its entry valid and
spilled either way. The assertion in ``sor_patch_dir``, which holds the
corrected bits to the flip-flops whenever stage 3 holds an event, stops
``errors`` at that DONE. With the GRANT correction taken out it stops
``errors`` at the DONE right behind the GRANT.

The bench must not reach inside the design, because it also runs on
netlists. A second build of the same bench with ``tb/sor_cover.sv`` bound in
counts the internal events that show each case was reached, and fails a run
in which a case of that run never occurred. It also keeps the atomic table
of the directory pipeline model and fails on a SPILL_REQ that is refused on
a stale entry. The following table lists the counts from the runs of the
sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Cover
     - Count
     - Event
   * - ``victim_held``
     - 10 in ``spill``
     - Last vertex of the victim's stream waits in its skid buffer while
       the spill engine waits for the answer
   * - ``spill_drained``
     - 2 in ``spill``, 10 in ``full``, 8 in ``errors``
     - SPILL_REQ held in the event queue by its packer while
       ``mem_req_ready`` is low
   * - ``busy_after_drain``
     - 1 in ``spill``, 5 in ``full``
     - SPILL_REQ of a complete patch decided with its entry empty
   * - ``victim_rule_4``
     - 1 each in ``full``, ``spill``, ``errors`` and ``release``
     - Spill engine selects the open head by rule 4
   * - ``head_busy``
     - 3 in ``full``, 1 in ``spill``
     - SPILL_REQ of a complete patch decided while it is the head
   * - ``pipeline_claim``
     - 8 in ``full``, 358 in ``spill``
     - SPILL_REQ of a complete patch refused because the walker has
       queued it
   * - ``pipeline_bypass``
     - 3 in ``spill``
     - SPILL_REQ word taken from the entry write register in stage 2 or 3
   * - ``pipeline_walker``
     - 56 in ``latency``
     - Walker takes a word from the entry write register
   * - ``flags_own_done``
     - 1 in ``errors``
     - Stage 3 bits corrected for its own DONE of the cycle before
   * - ``flags_own_grant``
     - 2 in ``errors``
     - Stage 3 bits corrected for its own GRANT of the cycle before
   * - ``flags_release``
     - 1 in ``full``
     - Stage 3 bits corrected for a release of their tag
   * - ``flags_spill_done``
     - 1 in ``errors``
     - Stage 3 bits corrected for a spill done of their tag

5 Rules decided by the models
=============================

The models could not run on the specification and plan as written. The
following rules were needed, and each must go into the interface
specification or the plan. The counterexample that shows each is named in
section 6.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - Rule
     - Statement
     - Counterexample
   * - 1
     - While a SPILL_REQ waits for its answer, the victim's stream is held
       not ready.
     - ``victim_held``
   * - 2
     - The top takes a slice's next SPILL_REQ from its queue only when that
       slice's spill packer is empty, so a GRANT always finds every spill
       credit back; the slice may send it earlier.
     - ``spill_drained``
   * - 3
     - The top answers REFUSE_BUSY to every SPILL_REQ of a complete patch
       without its own resident entry, also after a FREE for it; the slice
       ignores an answer that matches no waiting request.
     - ``busy_after_drain``
   * - 4
     - The top answers REFUSE_BUSY to a SPILL_REQ of the head once it has
       taken the head's DONE.
     - ``head_busy``
   * - 5
     - Victim rules 2 and 3 consider only patches that hold a slot. Rule 3
       takes a patch only after its DONE was sent and before its first pop,
       and never the head as the slice sees it. Rule 4 also names a head
       that waits at its stream without a slot.
     - ``victim_rule_4``
   * - 6
     - The flag of victim rule 1 is set by REFUSE_FULL and cleared by GRANT.
       The slice uses its own ``head_tag`` for the victim rules and the slot
       reserve, and the top its own head for the entry reserve.
     - ``victim_rule_1``
   * - 7
     - The next patch's refill starts only when the head drains from its
       slice or every part of the head has a buffer.
     - ``buffer_order``
   * - 8
     - BIST samples each slice's idle status only after the quiesce has
       reached that slice, so the settle time covers the quiesce link and
       the ``slice_idle`` link.
     - ``bist_quiesce``
   * - 9
     - A word captured for a SPILL_REQ is replaced by any write of the same
       tag that leaves the entry write register while the event is in stage
       2, and stage 3 takes the word from that register when it holds the
       tag.
     - ``pipeline_bypass``
   * - 10
     - Tags from the head up to the walker, and the tag the walker reads in
       the current cycle, count as being drained, so a SPILL_REQ for them is
       refused busy.
     - ``pipeline_claim``
   * - 11
     - Stage 3 waits while its decision writes a word and the entry write
       register is full and not written in that cycle.
     - None, the register holds one word
   * - 12
     - Stage 3 decides on the bits that stage 2 read for its tag, corrected
       by every update of that tag in the cycle before: its own decision,
       the release of the head and a spill done.
     - ``pipeline_own_update``, ``pipeline_release_update``

6 Counterexamples
=================

Each counterexample below is a ``make model`` run with one rule taken out.
The trace is the one that run printed. Tags are written as the sequence
numbers of their patches, and slices and streams by their place in the
trace.

6.1 ``r1_head_slot`` (design review R1)
---------------------------------------

Configuration ``protocol_marks``, without the head's slot and the spill
request of a waiting vertex. Patches 0, 1 and 2 go to slice 1, patch 0 on
one stream and 1 and 2 on the other. Patches 1 and 2 arrive with one vertex
each, take both slots and send their DONE. One of 3 pages is free, which is
not below ``LOW_WATER`` 1, so no spill is asked. The head's first vertex
finds no slot, and the model is stuck.

6.2 ``r2_head_victim`` (R2)
---------------------------

Configuration ``protocol``, without victim rules 1 and 4. Patch 1 of one
vertex completes in slice 1, sends DONE and is spilled into the only free
entry besides the reserved one, because patch 2 waits for a slot. Patch 2
and the head each put one vertex into a slot, which fills both pages. The
slice asks to spill patch 2, the oldest incomplete patch that is not the
head, and is refused for lack of an entry. No rule names the head, so the
slice can only repeat the refused request, and the head waits for a page
forever.

6.3 ``r3_stream_order`` (R3)
----------------------------

Configuration ``protocol_pages``, with streams that may send a later patch
first. Patches 0 and 2 go to one stream of slice 1, and patch 2 starts
first and fills the slice's only page. Patch 1 fills the page of slice 0.
Slice 0 spills patch 1 into the free entry. Slice 1 asks to spill patch 2
and is refused, because the last entry is kept for the head. Patch 2 waits
for a page, and the head waits behind it on the same stream.

6.4 ``r4_whole_spill`` (R4)
---------------------------

Configuration ``protocol``, with a head spill that passes later vertices
through but leaves its resident vertices in pages. The head's vertex 0 is in
slice 1 when patch 2 waits for a slot, so rule 4 names the head and the top
grants it. The head's vertex 1 goes straight to the spill link, and the top
receives line 1 of a slot whose line 0 was never sent. The run stops with
``spill vertex out of order``, and the directory could not have named one
place for the patch.

6.5 ``r5_done_at_write`` (R5)
-----------------------------

Configuration ``protocol``, with a complete victim counted done at its
GRANT. Patch 1 of one vertex completes in slice 0 and is spilled by rule 3
while patch 2 waits for a slot. The top marks it spilled and done at once,
prefetches it as the next patch, and the memory returns the old contents of
the slot. The head drains from slice 1, patch 1 follows from buffer A, and
the capture port stops the run with ``stale data captured``.

6.6 ``victim_rule_1`` (design review S1)
----------------------------------------

Configuration ``protocol``, without victim rule 1. The trace is that of 6.2,
in which rule 4 never fires because patch 2 is always a victim by rule 2.
This shows that rule 4 alone does not fix R2, and that rule 1 does.

6.7 ``buffer_order`` (S2)
-------------------------

Configuration ``protocol``, with a refill of the next patch into any free
buffer. Patch 1 of one vertex is spilled by rule 3. The head has its vertex
0 in slice 1 and is then spilled by rule 4, its vertex 1 passing through.
Patch 1 is prefetched into buffer A before the head's refill starts. The
head has two lines and needs A for line 0, which holds patch 1, and patch 1
cannot leave before the head. The former S2 fix let the head take over a
later patch's buffer. An earlier version of this model showed that it fails
when that buffer still has a read outstanding, because a response carries
no tag, and the specification now serves the buffers in tag order.

6.8 ``bist_head_kept`` (S3)
---------------------------

Configuration ``protocol_bist``, with the head tag reset by BIST. Patch 0 is
captured, so the head is patch 1, which is given to a stream but not begun.
BIST finds the core idle and runs, and sets the head tag to 0. Patch 2,
whose tag is 0 in a window of 2, completes first and leaves before patch 1,
and the capture port stops the run with ``patch captured out of order``.

6.9 ``bist_quiesce`` (S4)
-------------------------

Configuration ``protocol_bist``, with the idle check on samples taken
without a quiesce. Both slices report idle, slice 0 then accepts vertex 0 of
patch 0, and the top finds its own directory empty because no DONE has been
sent. BIST starts and clears the slice, and the run stops with ``BIST start
wipes an accepted vertex``.

6.10 ``victim_held``
--------------------

Configuration ``protocol``, with the victim's stream left open while its
SPILL_REQ waits. Vertex 0 of the head is in slice 1, and patch 2 waits for a
slot, so the slice asks to spill the head by rule 4. The head's last vertex
arrives before the answer, and the slice sends DONE. The top grants the
spill and marks the entry spilling, and the DONE that follows stops the run
with ``DONE for a tag in use``. Rule 1 of section 5 closes this race.

6.11 ``spill_drained``
----------------------

Configuration ``protocol``, with a new SPILL_REQ allowed while the spill
link still holds a vertex. Patch 1 is spilled from slice 1 while open, and
its last vertex passes into the link. The slice's spill is over on its own
side, and it asks to spill the head. The top takes that request before the
vertex and stops with ``second spill of one slice``, because its spill state
for the slice is still busy. Rule 2 of section 5 closes this race.

6.12 ``busy_after_drain``
-------------------------

Configuration ``protocol``, with a SPILL_REQ for a complete patch expected to
find its entry. The head completes in slice 1 and patch 1 in slice 0. Slice 0
sends DONE and then asks to spill patch 1 by rule 3. The top takes the DONE,
drains the head and then patch 1 as the next patch, captures both and
clears their entries. The waiting SPILL_REQ then finds no entry and stops
the run. Rule 3 of section 5 answers it REFUSE_BUSY.

6.13 ``victim_rule_4``
----------------------

Configuration ``protocol_pages``, without victim rule 4. The head's vertex 0
fills the only page of slice 1, and its vertex 1 waits. No other patch is in
the slice and no request was refused, so rules 1 to 3 name nothing and the
model is stuck. Rule 4 is needed only when the head fills its slice alone,
which never happens at 2 pages.

6.14 ``head_busy``
------------------

Configuration ``protocol_link``, with the top granting the spill of a
complete head. This was found against the specification as it stands.
Patch 0 is captured, and slice 1 still sees it as the head. Patch 1, now the
head, completes with two vertices and fills the slice. Patch 2, whose tag is
that of patch 0, waits for a slot, so the slice names it by rule 4 as its
head, and it is spilled and done. The slice then asks to spill patch 1 by
rule 3, since its pages are below ``LOW_WATER`` 1 and it does not see
patch 1 as the head. The top prefetches patch 2 into buffer A, because the
head is resident, and then grants the head's spill from the reserved entry.
The head needs A for its line 0, and patch 2 cannot leave before it. Rule 4
of section 5 refuses the head once its DONE is taken.

6.15 ``pipeline_bypass``
------------------------

Model ``directory_pipeline``, without rule 9 of section 5. Slice 1 sends
DONE and SPILL_REQ of patch 2 in consecutive cycles. The SPILL_REQ reads the
macro while the DONE is in stage 2. The DONE's word is in the entry write
register when the SPILL_REQ decides, so the captured word has no owner, and
the request is refused as if the patch were gone. The atomic table grants
it, and the run stops with ``SPILL_REQ refused on a stale entry``.

6.16 ``pipeline_claim``
-----------------------

Model ``directory_pipeline``, with REFUSE_BUSY only once the first pop has
been issued, as the interface specification says. The DONE of the head is
decided and the walker takes its word from the entry write register into
the patch queue. A SPILL_REQ of the head decides in the same cycle, finds
no drain begun and is granted. The first pop then starts the drain of an
entry that is spilling, and the run stops with ``drain started on a stale
entry``.

6.17 ``pipeline_walker``
------------------------

Model ``directory_pipeline``, without the walker's bypass that the design
plan states (section 2.3). The head's DONE is decided and its word waits in the
entry write register. The walker sees the done bit and reads the macro in
the next cycle, which holds no word for the tag, and the run stops with
``walker read a stale entry``.

6.18 ``pipeline_own_update``
----------------------------

Model ``directory_pipeline``, without the correction for stage 3's own
decision. Slice 1 sends DONE and SPILL_REQ of patch 2 in consecutive
cycles. The SPILL_REQ reads the macro as the DONE enters stage 3, and
reads the bits in stage 2 while the DONE decides, so it carries an empty
entry into stage 3. The table holds the patch resident, and the run stops
with ``stage 3 decided on stale flags``. With that check placed after the
decision, a scratch run of the model stopped with ``SPILL_REQ refused on a
stale entry``.

6.19 ``pipeline_release_update``
--------------------------------

Model ``directory_pipeline``, without the correction for a release. Slice 1
sends DONE of the head, patch 0, and then a SPILL_REQ of it. The walker
queues the head, and its drain starts. The SPILL_REQ reads the bits in
stage 2 in the cycle of the head's last pop, which clears them, so it
carries a resident entry into stage 3, where the head has moved to patch 1.
The run stops with ``stage 3 decided on stale flags``. With that check
placed after the decision, a scratch run of the model stopped with
``SPILL_REQ granted on a stale entry``, because the tag is no longer the
head or committed to the drain.

Without the correction for a spill done (configuration ``pipeline_spill``,
which sets ``OMIT`` to ``OMIT_SPILL_UPDATE``) the model finds no error in
15,252,505 states, as many as with it. No event of a tag is in the pipeline
while the tag spills, since its slice has given the patch up, and a spill
done only sets the done bit of an entry that is already valid and spilled.
The correction is kept so that the carried bits equal the flip-flops for
any input. The RTL states this in an assertion, which the induction proof
of the design plan (section 9.3) proves with every input free.

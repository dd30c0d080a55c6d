.. ======================================================================
.. spill_engine.rst : spill trigger and victim order of the slice
.. ======================================================================

=====================================
Run: spill trigger and victim order
=====================================

1 Faults
========

Two faults of the slice's spill engine were seen at the top's and the
slice's ports. Neither loses data.

1. The trigger took every cycle in which a stream waited for a slot or a
   page. The slot table and the page manager register their candidates,
   so neither grants in the cycle after a grant, and a steady run of first
   vertices started victim scans. With ``LOW_WATER`` at 0 and one-vertex
   patches behind an open head, slice 0 spilled a patch while it held 26
   of its 32 slots and 26 of its 64 pages.
2. The victim scan computed each slot's age from the live head tag, so
   the ages of one scan came from different heads, and nothing checked
   the choice against the four rules when the request went out. The head
   could move during the scan (case A), the chosen patch could become the
   head (case B), and a rule 2 victim could complete and send its DONE
   during the scan (case C).

2 Mend
======

The trigger now takes a wait only when no slot is free (for a patch other
than the head, none but the kept one) or no page is free, as the slot
table's and page manager's free vectors show it in that cycle. The head
wait of rule 1 is qualified the same way, and a held stream still counts
as waiting for its page, so that a head chosen under rule 1 is still named
when its stream is frozen.

The scan counts every age from the head tag at its start (``scan_head``).
A patch that opens, or whose DONE goes, in a slot that the scan has
passed and that beats the candidate of its rule sets ``open_overtaken`` or
``resident_overtaken``. The request goes only while the victim still holds
the state of its rule, is not the present head for rules 2 and 3, rule 1
stands as it did, and nothing has overtaken it; otherwise the engine scans
again. The slot table gives the scan the tag being filled in the cycle
after allocation, when a slot shows OPEN before its tag is written.

Three versions were built before the one that stands. The following table
lists them (synthesized slice at SS, ``make build/sor_slice/synth.v``; the
arrival is the worst at the event link's tag register, ``evt_tag``, with
ideal clocks and no wires).

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 26

   * - Commit
     - Victim check at the request
     - Slice cells
     - Result
   * - 4c3a5e0
     - none (before the mend)
     - 24,267
     - 385.9 ps at ``evt_tag``
   * - 10c0150
     - every slot's age compared with the victim's, in parallel
     - 28,735
     - spill engine 2,855 to 6,248 cells; fresh run stopped at the slice's
       route
   * - eebc29d
     - overtaking events, victim state read live through the slot lookup
     - 24,769
     - 504.0 ps at ``evt_tag``; fresh run stopped after the slice's
       first ECO pass, below
   * - da865d4
     - overtaking events, victim state registered, slot lookup from one
       register
     - 24,894
     - 457.0 ps at ``evt_tag``

In the fresh run of eebc29d the slice placed at 55.6% with setup -33.9 ps,
met setup after the clock stage (+6.9 ps), and read -80.0 ps (TNS
-1,589.2 ps) against extracted parasitics before its ECO, which could not
repair it:

::

    Startpoint: u_spill.scan_index[4]$_SDFFE_PP0P_
    Endpoint: evt_tag[1]$_SDFFE_PP0P_
      439.7 v wire7115/Y (BUFx10_ASAP7_75t_SL)
      594.8 v _40561_/Y (OR5x2_ASAP7_75t_SL)
     1211.0   data arrival time
      -80.0   slack (VIOLATED)

The path ran from the scan index through the state-selected slot lookup,
the live check and the request into the event link. In da865d4 the lookup
is addressed by one register (``slot_pointer``), and the victim's state
comes from registers loaded from it (``victim_still_open``,
``victim_still_resident``). A state-changing event on the victim's slot in
the cycle before sets ``victim_moved`` and holds the request for a cycle.

3 Tests
=======

Each fault has a bench test at the top's ports, written from the
interface specification. Each fails on the RTL of commit 4c3a5e0 and
passes on the mend. The bench judges every spill write against the four
rules from what it has sent and what has left the capture port, over the
window in which the request can have been decided (plan, section 9.1).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Case
     - Run and phase
     - On commit 4c3a5e0
   * - 1
     - ``full``, phases 1 and 2
     - ``BENCH FAIL case one-vertex patches behind the open head: slice 0
       wrote tag 70 to memory, expected no spill (28 of 32 slots and 28 of
       64 pages held)``
   * - 2A
     - ``spill``, phase 5
     - ``BENCH FAIL case head moving during the victim choice: slice 0
       wrote tag 136 to memory, the victim rules name tag 137``
   * - 2B
     - ``release``, phases 6 and 7
     - ``BENCH FAIL case victim becoming the head: slice 0 wrote tag 188
       to memory, the victim rules name tag 193``
   * - 2C
     - ``links``, phases 4 and 5
     - ``BENCH FAIL case victim completing during the choice: slice 0
       wrote tag 210 to memory, the victim rules name tag 221``

In a build that kept going after these failures, case 1 failed in 4 of 4
rounds with one-vertex patches and 7 of 8 with three-vertex patches, 2A
in 5 of 8 rounds, 2B in its first round and 2C with 9 wrong victims over
its two phases. The twelve runs take 9.6 s of simulation on the mend.

The victim oracle (``make oracle``, ``tests/oracle/``, also a CI step)
runs the twelve runs with a monitor in each slice that computes the
victim of the four rules from the slot table and the head tag in the
cycle of every SPILL_REQ. The following table lists its counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice RTL
     - Requests
     - Misnamed
   * - 4c3a5e0 (``tests/oracle/victim_oracle.sh 4c3a5e0``)
     - 1,928
     - 311, in 9 of the 12 runs
   * - da865d4
     - 1,790
     - 0

4 Open
======

With seed 23 in place of 12, the ``links`` run fails the bench's idle gap
check on the mend (14 idle cycles ahead of tag 34 at cycle 2,866). The
slice is full, and a one-vertex patch on one stream waits about 440
cycles for a slot while the slice spills the other stream's newest patch
every 48 cycles and that stream's next patch takes the freed slot. The
interface specification sets no gap bound under spill traffic, so the
check is stricter than the specification there. On the RTL of commit
4c3a5e0 the same seed passes that phase and stops later, on case 2C.

Reading the RTL gives a likely cause, not traced in simulation: the slot
table's tie-break between the two streams (``second_first``) turns in
every cycle in which both want a slot and not both get one, also while no
slot is free, so when the freed slot comes back at an even interval the
tie-break stands the same way each time and the same stream wins it. The
slot table is not changed here, since the mend adds no other change; the
starvation is listed among the known weaknesses.

5 Ages from the present head
============================

The mend of section 2 counted every age of a choice from the head tag
latched at the scan's start. A patch that starts after the head has moved
past that tag, up to 255 tags after the new head, has a tag between the
latched head and the present one, so its age read small although it is
the youngest in sequence. Rule 2 and the allocation check took it for
the oldest patch, rule 3 and the DONE check for the earliest, and the
head test for the head when its tag equalled the latched one. The RTL of
commit 4c3a5e0 named the right patch in that case.

Commit 07d02c5 counts every age, the sampled slot's as well as the
candidates', from the present ``head_tag_reg``. The order of the patches
in a slice does not change while the head moves, so candidates kept from
earlier in the scan stay in their place, and a patch that starts after
the head has moved ranks after every earlier one. The stored ages are
gone, and the slice synthesized to 24,389 cells against 24,894 (flow
synthesis, SS). A candidate that leaves during the choice can have its
slot taken by a patch that carries its tag 256 later in sequence; such
an allocation now overtakes the choice as well.

The ``spill`` run gained ``window_edge_phase`` (commit 795753e), six
rounds in which slice 0 holds an open patch A in its lowest slot and two
complete patches in its highest, one page short of its low-water mark of
32, while the head and 81 one-vertex patches of the other slices wait. A
last vertex that takes one page more starts the choice, the head leaves
about 2, 6 or 10 cycles later, and patch B, 257 after the head at the
choice's start, opens as soon as the window allows, in slot 29, which the
scan has not reached. With A and B open the victim must be A, and with
both sent whole and B's DONE taken before the judged window opens, it
must be B. On the RTL of commit ce21cea the run fails in its first round:

::

    BENCH FAIL case patch opening a window past the choice's head: slice 0
    wrote tag 250 to memory, the victim rules name tag 76 (cycles 28502 to
    28549, head 26 to 73)

Built one round at a time, every round fails there, the open rounds on
tag 250 for 76 and the whole rounds on tag 78 for 250. On commit 07d02c5
the phase judges 9 victims, each the only patch named, and the twelve
runs pass (10.1 s of simulation). The victim oracle's counts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice RTL, bench of commit 795753e
     - Requests
     - Misnamed
   * - ce21cea (``tests/oracle/victim_oracle.sh ce21cea``)
     - 1,791
     - 1 (``spill``, tag 250 for 76, head 30), and the ``spill`` run fails
   * - 07d02c5
     - 1,797
     - 0

The phase depends on the slice's latencies: in a sweep of the head's
delay, the open rounds catch the fault for delays of 0 to 27 cycles and
the whole rounds for 0 to 18, and from 24 cycles on the RTL of commit
ce21cea passes. Nothing in the bench checks that B opened during the
choice, so a later change of the pipeline could leave a round that no
longer provokes the fault without failing it.

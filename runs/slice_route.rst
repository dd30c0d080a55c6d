.. ======================================================================
.. slice_route.rst : slice global and detailed routing
.. ======================================================================

=====================================
Slice run: routing
=====================================

1 Global route
==============

The banks block M1 to M4 over 84 um of the slice's 104 um height, so every
horizontal wire that crosses the bank row runs on M6, and M2 and M4 feed
the bank pins in the channels. With the platform's adjustment of 0.25 on
every layer, the first global route left 1,371 overflows after two
congestion iterations, most of them on M4 (714), M6 (330) and M2 (315),
in gcells over and beside the banks. After 10 minutes the router was still
in its extra iterations (21 of 50). Lower adjustments on the upper layers
cleared every overflow within two iterations and shortened the wire.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Adjustments M2, M3, M4, M5, M6
     - Overflow
     - Wire (um)
     - Setup WNS (ps)
   * - 0.25 on every layer
     - 1,371
     - 430,754
     - -188.2
   * - 0.25, 0.20, 0.10, 0.10, 0.05
     - 0
     - 396,944
     - -126.8

Both runs are before repair, with global-route parasitics, on the same
clock-stage database. The worst paths ran through long repeater chains on
the net of the register ``bist_init``, each stage near 100 ps.

2 Clock wires
=============

At global route the tree read 303 ps on average, against 284 ps with the
placement estimate, and the clock pins spread from 272 to 363 ps. In a
trial, the clock nets were given wider wires (48 nm on M4, 64 nm on M5 and
M6) and twice the spacing. The same global route read 262 ps on average
and spread from 240 to 292 ps, with no overflow. The clock stage now sets
twice the width and spacing on M4 to M6.

3 Detailed route
================

The first detailed route (without the clock rule) took 14 iterations and
about 70 minutes on 8 threads of the shared machine, with 17,740
violations after the first iteration, 1,214 after the fourth and none
after the fourteenth. Filler placement then stopped with DPL-0050 (no
filler for the RVT implant), so the run ended without a database. Each
flavour now gets its own fillers, which were tried on the clock-stage
database (192,564 fillers placed), and the stage keeps its database
before fill.

The second detailed route, with the clock rule, converged more slowly and
was stopped after its sixth iteration had begun, about 2 hours in, since
it could not end within the session. The following table lists the
violations after each iteration of both routes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Iteration
     - Without the clock rule
     - With the clock rule
   * - 0
     - 17,740
     - 21,854
   * - 1
     - 6,100
     - 7,996
   * - 2
     - 5,199
     - 7,391
   * - 3
     - 1,214
     - 2,331
   * - 4
     - 582
     - 1,589
   * - 5
     - 315
     - 1,239
   * - 14
     - 0
     -

The iterations with the rule took 7 to 28 minutes each, against 2 to 12
without it. Its repairs on global routes left -24.8 ps of setup
(``rst_n`` to ``vin0_ready``) and -26.2 ps of hold (scan paths between the
slot table's gated subtrees, whose clocks were 71 ps apart at FF), both
with global-route parasitics.

4 Clock rule on leaves or trunk only
====================================

The rule was then tried on the 157 trunk nets alone, leaving the 356 leaf
nets at the default width, on the same clock-stage database. The
following table compares the global routes before repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Every clock net
     - Trunk nets only
   * - Mean clock arrival (ps)
     - 270.7
     - 271.0
   * - Clock pins, earliest to latest (ps)
     - 252 to 296
     - 237 to 329
   * - ``rst_n`` to ``vin0_ready`` (ps)
     - +0.2
     - -9.4
   * - Worst setup, worst hold (ps)
     - -133.1, -2.8
     - -167.4, -45.3
   * - Wire (um)
     - 401,374
     - 413,703

The leaves set the spread, so the rule stayed on every clock net for the
next pass.

5 Third pass: wide leaves at default spacing
============================================

The slice was built again from the floorplan (the grid's halo-edge straps
had moved, and the reset's input delay lost its reference pin, which took
``rst_n`` to ``vin0_ready`` from -15.5 to +263 ps). The clock stage read
+10.0 ps setup and +5.6 ps hold, 284.7 ps mean arrival and 44.8 ps spread
(placement estimate). The route stage kept twice the width and spacing on
the 157 trunk nets and gave the 356 leaf nets twice the width at the
default spacing (``make build/sor_slice/route.odb THREADS=8``).

::

    global route       overflow 0, wire 413,244 um
    before repair      setup -202.3 ps (TNS -48,004), hold -47.5 ps
    after repair       setup -8.3 ps (TNS -8.3), hold +8.0 ps, 3,934.0 um2

The route of the second variant read -208.7 ps and -33.9 ps before
repair and -10.0 ps and +8.0 ps after it. The worst path after repair
in the first runs from the register ``bist_enable`` to the
write data of bank 2 through 21 repeaters. The detailed route was run
beside the top's, and a second route of the same clock stage on 7 threads
kept the wide rule on the trunk only (leaves at the default rule). Both
were stopped after about 220 and 55 minutes of detailed routing, when it
was clear that neither would end in the session.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Iteration
     - Wide leaves, wide trunk
     - Default leaves, wide trunk
   * - 0
     - 23,825
     - 22,285
   * - 1
     - 8,683
     - 8,270
   * - 2
     - 8,357
     - 7,306
   * - 3
     - 2,755
     -
   * - 5
     - 1,363
     -
   * - 7
     - 976
     -
   * - 9
     - 805
     -
   * - 11
     - 558
     -

The router's tables show why. In the last iteration of the first route,
532 of the 558 violations were Rect Only (126 on M4, 402 on M5, 4 on M6), and the
second route already had 616 and 213 of them after its third iteration.
The kit's M4 and M5 take only plain rectangles; a wide clock wire that
joins a pin or a via of default width makes a shape that is not one, and
the router cannot mend it. The first route, with no wide wire, had none
and converged. The clock stage now sets twice the spacing alone.

6 Fourth pass: double spacing only
==================================

The clock stage was run again with the rule at twice the spacing alone
and then routed on 14 threads (``make build/sor_slice/route.odb
THREADS=14``). Smaller leaf clusters, meant to hold the leaf spread
without wide wires, were asked of the tree builder with
``-sink_clustering_size 12 -sink_clustering_max_diameter 25``, but the
builder ignores both without ``-sink_clustering_enable`` and built the
same H-tree (stop criterion 15 sinks; 284.7 ps mean, 44.8 ps spread with
the placement estimate), so the two options were taken out again.
Clustered leaves are untried.

::

    global route       overflow 0
    before repair      setup -274.4 ps (TNS -113,756), hold -62.0 ps
    after repair       setup -30.2 ps (TNS -634.8), hold -8.9 ps (TNS -39.5)

Without wide wires the leaves arrive further apart: the worst path after
repair ends at the clock gate of slot-table entry 19, clocked at 204.6 ps,
from the register ``drain_request``, clocked at 364.8 ps; the worst hold
paths end at the write data of banks 2 and 3. The detailed route had no
Rect Only violation: 20,378 violations after the first iteration (16.8
minutes) and 6,772 after the second (22.7 minutes), against 17,740 and
6,100 in the first route of the slice without a clock rule. It was
stopped in its third iteration, at the end of the session's time for
runs, to give CI the machine. The slice's route, final stage, GDS, views
and sign-off run are to start first in the next session.

7 Fifth pass: the same rule, routed to the end
==============================================

The fourth pass was run again from its clock stage on 8 threads (``make
build/sor_slice/route.odb THREADS=8``, commit 6049702), beside the top's
route on 7 threads. Clock stage and global route repeated the fourth pass
to the figure (setup +10.0 ps and hold +5.6 ps after the tree; -30.2 ps
and -8.9 ps after repair at global route). The detailed route ended
without violations after 22 iterations and 2 hours 27 minutes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 20,378
     - 19.5
   * - 1
     - 6,772
     - 30.2
   * - 2
     - 6,133
     - 24.7
   * - 3
     - 1,333
     - 18.3
   * - 4
     - 806
     - 7.2
   * - 5 to 10
     - 440 to 57
     - 2.9 to 5.6 each
   * - 11 to 20
     - 47 to 3
     - 0.5 to 4.1 each
   * - 21
     - 0
     - 6.9

The router's reports after each iteration (read with
``scripts/drc_bins.py``) kept the violations in four 10 um squares after
the second iteration: left of bank 0's pin edge at (20, 90) with 1,121,
and along bank 3's pin edge at x 120 to 130 with about 1,350. Those squares
hold the banks' read multiplexers (mostly OA22x2 and AND4x1) at 37 to
44% of their area, in front of the banks' M4 pins. Every bank pin lies on
an M4 track. The wire is 363,073 um long with 399,888 vias; 188,410
fillers were placed after the route.

8 The reset synchronizer: synthesis and global routing
======================================================

The slice's local reset became a two-stage synchronizer with
asynchronous assertion (commit 0ea2ad8, doc/plan.rst section 9.3), for
the crossing that the sign-off run of run ``signoff_first_pass`` found.
The function checks pass (lock, design, bench, mutants, coverage).
Synthesis of the changed RTL gave 24,310 cells against 23,422 before, with
the same 3,260 flip-flops and 41 clock gates: ABC mapped the flattened
logic differently throughout (AND3x1 RVT 579 to 1,355, AOI21 153 to 458,
AOI211 448 to 89, NOR2 1,256 to 953). A variant that keeps the registered
reset for the clears and uses the synchronizer only for the ports' ready
gave 24,105.

``make signoff`` from a clean clone of commit 134c077 (``THREADS=8``)
placed the new slice (setup +7.3 ps, utilization 54.9%) and built its
tree (mean arrival 281.9 ps, pins 264.0 to 304.1 ps, utilization 57.3%),
and then stopped in global routing before its first iteration:

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (220, 80) usage=2605 limit=2600

The limit is a hundred times the edge's capacity. The gcell (125.4 to
126.0 um, 45.6 to 46.2 um) holds five stacked BUFx24 clock buffers of
the slot table's gated trees, and 35 nets with the clock rule (twice the
spacing) span it. The same database was routed globally in scratch
sessions:

* with the rule taken off every clock net, the first check passed, and
  the route ended with 279 overflows (M5 166, M6 55, M4 37, M2 20, M3 1)
  after 50 extra iterations, all horizontal, above banks 1 and 2 (x 65
  to 100 um, y 85 to 105 um), at the bottom edge (y 0 to 5 um) and along
  y 50 um; the old netlist had needed 13 extra iterations to reach none;
* taking the rule off the nets around the failing gcell after the error
  and routing again failed at the same gcell, with the rule still on
  those nets;
* with the rule taken off the 352 leaf nets and kept on the 175 others
  (the split of section 4), the first check passed, and the route had
  not ended after 40 minutes of extra iterations (stopped by its time
  limit).

A variant that leaves ``push`` without the port gate (the clears already
empty the skid buffers while the gate is shut) synthesized to 23,754
cells. The old RTL with a wire renamed gave the same 23,422 cells as
before, so ABC's result moves with the logic's structure, not its names.

A build of the slice with the old netlist (23,422 cells) and the current
scripts on 4 threads (started by a ``make top-gds`` that rebuilt the
slice's stages) placed 26,822 cells at 54.4%, and its global route reached
no overflow after 6 extra iterations with the clock rule on every clock
net; the incremental global route after the repair then stopped with

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (134, 172) usage=65535 limit=2600

a usage of 65,535, the counter's limit, as in the top's earlier GRT-0228
(``flow/sor_top/route.tcl``). The new netlist needs about 4% more cells
in the same outline, and the global router stops on the clock rule there;
with the old netlist, the repair's incremental route can stop as well.
Neither was solved in this pass; the slice of run ``signoff_first_pass``
(old RTL) stays the slice that the top reads.

9 The changed netlist routed globally: strips, clock rule, reserves
===================================================================

Trials in scratch folders on the netlist of section 8 (24,310 cells),
each judged at global route. Placement was the same in all trials
without the strips (setup +7.3 ps, hold -9.5 ps, 27,898 instances,
54.9%), equal to that of the clean run of commit 134c077; the routes
repeat exactly from run to run (the top's case below stopped at the same
gcell on 1, 4 and 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Overflow
     - Clock arrivals on global routes (ps)
     - Setup, hold on global routes (ps)
   * - v1: builder's own clock rule (90 nets), none added
     - 129 (M2 29, M4 46, M5 8, M6 46)
     - not reached
     - not reached
   * - v3: no clock rule at all
     - 279 (M5 166, M6 55, M4 37, M2 20, M3 1)
     - not reached
     - not reached
   * - v5: v3 with reserves M2 15%, M3 10%, M4 5%, M5 5%, M6 0
     - 0 (10 extra iterations)
     - 375.8 to 511.4
     - -207.3, -102.0
   * - v4: v3 with no cells in the strips over banks 1 and 2
     - 0 (12 extra iterations)
     - (not read)
     - -178.7, -119.0
   * - v7: strips, rule on every clock net (the committed tree)
     - 0 (34 extra iterations)
     - 247.7 to 501.8 (hold paths)
     - -633.3, -206.1
   * - v8: v4 with repeaters on clock wires over 50 um
     - 0
     - 347.8 to 546.2
     - (not read)
   * - v9: v8 with the smaller reserves of v5
     - 0
     - 344.1 to 470.4
     - -190.6, -64.7

Causes read from the reports and the database:

* Congestion (v3): the overflow lay above bank 1's north-west corner and
  in the strips above and below banks 1 and 2 (x 70 to 100 um). Of the
  535 nets over the northern overflow, most are the page link table's:
  ``u_pages.link[*].next_page`` registers in the west zone (x 8 to 45 um)
  and east of bank 2 (x 96 to 111 um), their read multiplexers (OA22x2)
  placed in the northern strip between x 50 and 100 um, and select lines
  driven from x 110 to 123 um with seven sinks each along the strip. The
  banks block M1 to M4, so the strips are the only M2 and M4 path
  between the channels, and cells in them take those tracks. The
  floorplan now keeps both strips over banks 1 and 2 free of cells
  (placement blockages; the tap command cut the rows there but still put
  54 tap cells in them, which the floorplan takes out). v4 placed with
  setup -21.3 ps, hold -9.3 ps, 27,969 instances.
* GRT-0229 (section 8): 25 BUFx24 clock buffers stood in one column at
  x 125.4 um beside bank 3, where the builder had put the roots of the
  slot table's 32 gated trees and of other trees, inside the bank, and
  legalization moved them to its edge; their nets carried the clock rule.
  This version's builder also puts its own rule on some clock nets by
  default (90 nets with 43 rules in v1); the global router then dropped
  the rule from nets to reduce congestion (GRT-0273). With the rule on
  every clock net and the strips free (v7) the route had no overflow, but
  the clock nets detoured around the rule's wider tracks: setup -633 ps.
  The tree now has no rule (``-apply_ndr none``, no ``assign_ndr``).
* Clock latency (v5 probe, worst register ``u_slots.counts[64]``): the
  wire from the pin's buffer at the die's corner to the root buffer
  carried 58.4 fF and took 237.1 ps; the gated trees' ICGs are fed from
  buffers with 12 loads and 55 fF (137.6 ps to the ICG output in v8).
  ``repair_clock_nets -max_wire_length 50`` after the pin's buffer put 42
  repeaters on 33 clock nets (clock stage: arrivals 321.9 to 402.9 ps,
  slew at most 50.2 ps, against 298.2 to 364.2 ps and 117.6 ps without);
  the root then came 159.1 ps after the port (v8) or 193.6 ps (v9).
* Reserves: with the smaller reserves (v9 against v8) the latest
  register's clock came 76 ps earlier on the global routes.

Repair on the global routes (the stage's ``repair_incrementally``) ran
through without GRT-0228 or GRT-0229 in v4 (setup -18.7 ps, hold
-44.4 ps, 34,687 instances, 59.3%), v5 (setup -42.5 ps, hold +6.2 ps,
1,564 hold buffers, 33,706 instances) and v9 (setup -46.0 ps with -156.9
ps in all, hold +7.3 ps, 32,914 instances, 58.3%). The committed flow
(commit cdf43ed) is v9: strips, no clock rule, repeaters on clock wires
over 50 um, reserves M2 15%, M3 10%, M4 5%, M5 5%, M6 0. Its detailed
route runs in the clean ``make signoff`` of that commit (run
``make_signoff``, section 2). The clock spread on global routes (126 ps
in v9) is far above the 80 ps target within a slice; it is not solved
here.

An in-session way back from GRT-0228 was tried on the top's case: after
the error was caught, ``global_route -end_incremental`` aborted the
program (an assertion in the router's congestion report). A stage that
meets the error therefore fails; the flow avoids it by the settings
above, not by a retry.

10 Detailed route: the reserves again
=====================================

The clean ``make signoff`` of commit cdf43ed (``THREADS=8``) reproduced
trial v9 to the end of the repair on global routes (placement setup
-21.3 ps, hold -9.3 ps, 27,969 instances; clock stage arrivals 321.9 to
402.9 ps, slew at most 50.2 ps; after the repair setup -46.0 ps, hold
+7.3 ps, 32,914 instances), and went on to detailed routing. Its
violations by iteration:

    22969 10690 10086 4935 3936 3461 3120 3029 2676 2481 1936 1473
    1318 1165 884 759 699 3229

After the 14th iteration, 1,165 remained, all in two places: the west
edge (x 0 to 10 um, y 30 to 70 um; 669), where the vertex ports' input
buffers stand at up to 73% of the area beside the M5 straps' via stacks,
and the south end of the channel between banks 2 and 3 (x 110 to 130 um,
y 0 to 20 um; 495), next to the cell-free southern strip. Most were
end-of-line keep-outs, shorts and spacing on M2 to M5.

Trial S1, the same clock-stage database routed with the former reserves
(M2 25%, M3 20%, M4 10%, M5 10%, M6 5%) on 3 threads: global route
without overflow after 13 extra iterations, setup -216.0 ps and hold
-120.2 ps on the global routes, after the repair setup -33.1 ps (-1,688
ps in all) and hold -0.4 ps, 34,023 instances (59.0%); detailed route
violations by iteration:

    20247 7959 7809 2270 1398 932 743 543

The former reserves are back (commit after cdf43ed); the clean run was
stopped in its 18th iteration and started again from the route stage
(run ``make_signoff``, section 2). The cost is the clock's route on the
global wires (latest register 546 ps after the port against 470 ps),
which the repair on global routes answers with hold buffers.
A second trial, S2, kept the smaller reserves and held the former ones
back only in the two places above (``set_global_routing_region_adjustment``
on M2 to M4): 86 overflows (GRT-0116), not taken further.

The run of commit 73f6edb repeated trial S1 on 8 threads to the same
figures through its eighth iteration, and its detailed route ended
without violations after 30 iterations (33 min 46 s):

    20247 7959 7809 2270 1398 932 743 543 452 250 153 132 24 8 8 8 2 2
    2 1 1 1 1 1 1 1 1 1 1 0

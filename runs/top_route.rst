.. ======================================================================
.. top_route.rst : first routing of the top, stopped in detailed route
.. ======================================================================

=====================================
Top run: first routing
=====================================

1 Run
=====

The route stage (``make top-route``) was run on the clock stage of run
``top_clock``, with signals on M2 to M7 and the slices' placed views. It
did not reach a routed database. It was stopped after the first pass of
detailed routing, because at that rate the remaining passes would not
have ended before the slice's routed views replaced the placed ones.

2 Global route
==============

Global routing ended without overflow. The following table lists the
use of each layer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Usage (%)
     - Overflow
   * - M2
     - 21.9
     - 0
   * - M3
     - 35.7
     - 0
   * - M4
     - 18.8
     - 0
   * - M5
     - 28.5
     - 0
   * - M6
     - 15.1
     - 0
   * - M7
     - 15.7
     - 0

::

    [INFO GRT-0018] Total wirelength: 601230 um
    setup_wns_ps  -95.3
    hold_wns_ps   -143.2

Setup and hold repair between the incremental global route's start and
end stopped the run at once:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
      (334, 218) usage=65535 limit=3300

The stage now goes to detailed routing with the repairs of the clock
stage, so its slack is that of global routing above.

3 Pin access on the slices
==========================

The router then stopped at pin access:

::

    [ERROR DRT-0073] No access point for u_slice2/bist_done (sor_slice).
    [ERROR DRT-0073] No access point for u_slice0/clk (sor_slice_access).

The slice's abstract has one obstruction a layer on M1 to M6, from x = 0
to 166.368 um over a die 166.32 um wide, so it covers every edge pin and
reaches 48 nm past the east edge. The pins that lie off the top's M4
tracks then have no access point. The north slices stand at y = 117.99
um, 6 nm off the 48 nm M4 grid, and the slice's ``clk`` pin is off its
own grid. The route stage now swaps the slices for a run-time copy of
the abstract, named ``sor_slice_access``, whose M3 to M5 obstructions
stop 0.5 um inside the edges, and swaps them back after detailed routing.
A copy trimmed on M4 alone by 0.132 um still failed on the same pins.
The copy needs Liberty under its own name, because the timer compares
the two masters' arcs on each swap and crashed without it.

4 Detailed route
================

With the trimmed copy, pin access passed and the first pass ended with
38,359 violations after 38 minutes on 4 threads.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    331      0   1572      0     39      0     26      0
    Metal Spacing       16    475      0   1201      0    707      0    423      0     50      0     31
    Short                0   1741    100    826     35   1717   1206   1798     10    136      7     33
    eolKeepOut           0   5139      0   1125      0   7427      0   5532      0     51      0     14

The following table lists the stages of the top on the current netlist
at SS and FF with estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placed
     - Clock tree
     - Global route
   * - Setup WNS (ps)
     - -29.1
     - -55.5
     - -95.3
   * - Hold WNS (ps)
     - -9.8
     - -108.2
     - -143.2
   * - Overflow
     -
     -
     - 0
   * - Router violations
     -
     -
     - 38,359 after the first pass

5 Second route on the balanced tree
===================================

The top was placed again and given the tree of run ``top_clock_balance``
on the slice's clock-stage views (``make build/sor_top/route.odb
SLICE_VIEW_DIR=build/sor_slice/views_clock THREADS=7``), beside the
slice's own detailed route on 8 threads. Global routing again ended
without overflow (wire 581,250 um), with no repair at that stage.

::

    M2 20.56%  M3 32.87%  M4 18.37%  M5 28.36%  M6 15.79%  M7 16.50%   overflow 0
    setup_wns_ps  -103.1
    setup_tns_ps  -48384.6
    hold_wns_ps   -65.0
    hold_tns_ps   -16415.4

Detailed routing gave 36,189 violations after the first pass (22.7
minutes) and 21,044 after the second (28.5 minutes). At that rate its
remaining passes would have taken the rest of the session, so the run was
stopped in its third pass, to give the slice's route the machine. The top
route is to be started first in a session of its own, on the routed
slice's views, with all the machine's threads.

6 Third route: the north slices off the M4 tracks
=================================================

The route of section 5 was started again on the same databases (commit
6049702), with the router now writing its violations after every
iteration. It repeated the second route exactly: 36,189 violations after
the first pass, 21,044 after the second. The report of the second pass
(19,362 entries, read with ``scripts/drc_bins.py``) placed them at the
edges of the two north slices:

::

    4358  Lef58EolKeepOut  M5      4116  Lef58EolKeepOut  M4
    2026  CutSpacingTable  V4      1291  Short            M5
    densest 10 um squares: (0,170) 1,222  (170,150) 1,198  (170,170) 1,154
                           (410,170) 1,151  (0,160) 1,136  (250,160) 797

These squares hold the vertex ports' edge (west slice x 0 to 10, east
slice x 410 to 420) and the link edge (x 170 and 250) of slices 1 and 3,
between y 140 and 190, where the pins of the slices' port groups lie.
The south slices' edges had a tenth of that. All slice pins are on M4.
A count of the slice pins against the top's M4 tracks (offset 0.012 um,
pitch 0.048 um) on the clock-stage database gave:

::

    u_slice0  748 on track     u_slice1    0 on track, 748 off by 6 nm
    u_slice2  748 on track     u_slice3    0 on track, 748 off by 6 nm

The north slices stood at y 117.99 um, on the 0.27 um row grid with the
planned 11.88 um gap, but 2,413.125 M4 pitches above the south slices.
Every north pin could be reached only off its track.

The run was stopped in its third pass. The slices now stand on a 2.16 um
step, the least common multiple of the rows and the M4 pitch, with the
widest gap of that step under the 12 um channel limit: a pitch of 114.48
um and a gap of 10.53 um (die 421.254 x 222.75 um). The floorplan stops
with an error if any slice signal pin is off an M4 track; on the old gap
it stopped with "u_slice1 has 748 pins off the M4 tracks". The bumps'
feed points were generated again for the new outline
(``make top-bump-sources``).

7 Fourth route: slices on the M4 tracks
=======================================

The top was placed and clocked again on the new outline (commit c2b3f3c,
``make top-route SLICE_VIEW_DIR=build/sor_slice/views_clock THREADS=7``),
beside the slice's route on 8 threads. The placed top had setup -9.9 ps
and hold -9.8 ps. The tree came out differently on the new placement:
the spine's registers spread over 73.8 ps (47.5 before), and the loop that
delays the spine stopped at its guard with the spine's latest register
at 570.0 ps, leaving the slice pins 20.3 ps after their target of 274.4
ps (pins 293.9 to 295.6 ps, 1.8 ps apart; spine mean 530.0 ps). After the
tree and its repairs (3,651 hold buffers, capped at a tenth of the cells)
setup was -37.8 ps and hold -74.1 ps.

Global routing ended without overflow (M2 21.45%, M3 35.44%, M4 19.01%,
M5 29.32%, M6 15.86%, M7 17.47%), with setup -73.3 ps (TNS -25,447) and
hold -79.7 ps (TNS -25,733) on global-route parasitics. The detailed
route ended without violations after 33 iterations and 1 hour 56
minutes, with 515,627 um of wire and 452,764 vias:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 20,282 (36,189 before)
     - 15.9
   * - 1
     - 5,566 (21,044 before)
     - 22.1
   * - 2
     - 4,829
     - 13.4
   * - 3
     - 1,536
     - 8.3
   * - 4 to 13
     - 1,089 to 87
     - 2.3 to 4.3 each
   * - 14 to 31
     - 105 to 2
     - 0.2 to 3.9 each
   * - 32
     - 0
     - 3.2

From the fifth iteration on, the violations stood left of the south
refill buffer's pin edge (x 180 to 190, y 0 to 20, and y 50 to 60), in
front of its 521 M4 pins.

8 Fifth route: the routed slice's views and port buffers
========================================================

The top was placed and clocked again (commit 604a272, ``make top-route
THREADS=8``) on the routed slice's views, with the abstract that covers
M3 and M5 to the slices' edges and M4 to the pins' depth, and with a
buffer on each of the 905 signal ports that meet logic, inserted before
global placement (892 left after placement). Placement had setup -1.8 ps
and hold -2.0 ps. The tree again stopped at the spine's guard: slice pins
31.1 ps after their target of 263.6 ps (spine mean 530.9 ps, spread 67.7
ps, slice tree 267.3 ps). After the tree and its repairs (3,701 hold
buffers) setup was -14.9 ps and hold -28.5 ps.

Global routing ended with 167 overflows (M4 61, M2 41, M6 41, M5 21, M7
3) and stopped the stage (GRT-0116), so no detailed route was started.
All 22 congested gcells stand in one column at x 185.8 to 186.4 um, y 0
to 14 um: between the west slices' edge and the south refill buffer,
under which the memory ports lie, on the nets of ``mem_rsp_data``, the
refill data and their buffers. Without port buffers (section 7) the same
place had no overflow. The slice pins also arrive too late for the
insertion limit: at about 295 ps, with the slice's own tree up to about
300 ps, the slices' registers reach 596 ps from the port, so the slice
branch has to get faster before the spine can be balanced to them.

9 Sixth route: ports beside the refill buffer, a shorter slice branch
====================================================================

The memory, register and test ports moved from the spine's south edge
and the slices' corners (150.6 to 270.6 um) into two windows beside the
south refill buffer: x 171.64 to 193.02 um (``mem_rsp_*``, scan, resets,
``reg_clk``, ``test_mode``) and 228.27 to 249.64 um (``mem_req_*``,
``cfg_*``), on M3, M5 and M7. The slice branch lost its third stage: the
column buffers (now BUFx24) drive the two slice pins of their side. The
run (``make top-route THREADS=6``, the floorplan and slice branch of
commit ccc1a54 without its leaf splitting, on the routed slice's views of
run ``signoff_first_pass``) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Section 8
     - This run
   * - Placement setup, hold (ps)
     - -1.8, -2.0
     - +10.2, -2.5
   * - Slice pins at SS (ps)
     - 293.8 to 295.5
     - 270.5 to 271.2
   * - Spine mean, latest register (ps)
     - 530.9, 561.9
     - 516.9, 573.1
   * - Slice pins after their target (ps)
     - 31.1
     - 21.2
   * - Clock-pin slew, worst at SS (ps)
     - 69.2
     - 153.2
   * - Clock stage setup, hold (ps)
     - -14.9, -28.5
     - -14.5, -55.1
   * - Global-route overflow
     - 167
     - 0

Global routing now ends with no overflow, and the detailed route was
started. With the slice pins at 271 ps and the slice's own tree up to
about 301 ps, the slices' registers stand about 23 ps under the
insertion limit.

The clock pins' slew rose to 153 ps: the tree builder grouped sinks on
both sides of the spine memories, and the leaf buffers, placed over a
memory, were legalized into the 6 um gaps between the memories, up to
68 um from their sinks (the first legalization after the tree moved a
cell 67.6 um). The clock stage now gives each leaf with pins over 45 ps
buffers beside its sinks, the sinks cut in two at their widest gap
(commit ccc1a54). Trials of the clock stage on this run's placement:

* with the split and with the kit's hold buffers in the hold repair, the
  repair stopped at its cap (3,708 buffers) and 52 hold buffers found no
  legal site (DPL-0036); the clock stage keeps plain hold buffers;
* with the split and plain hold buffers: 99 buffers on 68 slow leaves,
  clock-pin slew at most 44.7 ps at SS, slice pins 20.4 ps after their
  target (spine mean 517.7 ps, latest register 570.2 ps, spread 82.8 ps),
  setup -23.4 ps and hold -35.4 ps after the capped hold repair.

The run's detailed route (without the split) ended with no violations
after 8 iterations (18,126, 3,725, 2,727, 172, 12, 10, 10, 0) in 1 h 24
min on 6 threads, peak 20.9 GB. On its extraction the routed top read
setup -237.8 ps and hold -58.4 ps at SS and FF in one session (the
flow's final report); the worst setup path runs from the walk decoder's
tag register (clocked at 466.7 ps) to a packer's grant register clocked
at 398.1 ps, through a 214 ps NAND2 on a 49.6 fF net.

10 ECO trial on the first routed top
====================================

The top had no repair after its clock stage. An ECO stage
(``flow/sor_top/eco.tcl``: extraction in its own session, slew repair,
setup repair without pin swaps or buffer removal, hold repair, split of
slow clock leaves, then only the touched nets routed again) was tried on
the routed top of run ``signoff_first_pass`` (setup -100.2 ps, hold
-75.4 ps on its extraction):

* with plain buffers, hold repair reached its cap of 10% at 4,032
  buffers with hold still at -37.5 ps (RSZ-0060, which ended the trial);
* with the kit's hold buffers (HB1xp67 to HB4xp67, which the flow bars
  elsewhere with the other weak cells): 114 slew buffers, 34 clock
  buffers on 18 slow leaves, 391 resized and 30 cloned cells for setup,
  58 hold buffers; estimated on the extraction, setup -24.6 ps (output
  ``vin6_ready``, from the core reset register through slice 3) and hold
  +1.6 ps. 3,421 cells were new, resized or moved, and 6,951 nets were
  to be routed again. The incremental global route took 50 minutes; the
  trial was stopped during its detailed route, to free the machine for
  the ECO of section 9's route.

The ECO stage on section 9's route (``make top-final``, commit 134c077,
10 threads) repaired from setup -237.8 ps and hold -58.4 ps to -64.5 ps
(602 endpoints, ``u_directory.done[127]``) and -7.2 ps, with 112 clock
buffers on 81 slow leaves, 171 slew buffers, 753 resized and 54 cloned
cells and 3,315 hold buffers (4,213 cells new, resized or moved; 8,527
nets to route again). Its incremental global route had not ended after
85 minutes and was stopped. A variant in a scratch session that ran a
full global route over the kept wires in its place ended with 977
overflows (GRT-0116) where the new cells' nets meet wires that are
already there; where those overflows stand was not read. The ECO stage as committed cannot finish on the top, and the top
went to GDS from section 9's routed database without it, through the
final stage of commit 411ff53 (save, DEF, extraction), for its sign-off
run (run ``signoff_second_pass``).

10a Trial of the port buffer change
==================================

Global placement, placement, clock stage and global route were run again
on this run's floorplan in a scratch folder, with the port buffers of
commit 0723332 (scan ports buffered after stitching, no dont_touch) and
the leaf split of commit ccc1a54: 887 port buffers and 59 scan port
buffers; placement setup -24.4 ps, hold -2.6 ps; at the clock stage 124
buffers on 87 slow leaves, clock-pin slew at most 44.7 ps at SS, slice
pins 23.2 ps after their target (spine mean 514.9 ps, latest register
568.6 ps, spread 75.0 ps), setup -63.6 ps and hold -40.0 ps after the
capped hold repair; global route without overflow (25.95% of the
resources), with setup -67.7 ps and hold -45.7 ps on its wires, against
-230.2 ps and -70.0 ps at the global route of section 9. Its detailed
route was left running when this record was
written; it is not a result.

11 Repair on global routes
==========================

From the clock stage of section 10a (scratch folder, slice views of run
``signoff_first_pass``), global route and then the route stage's repair
(``repair_design``, setup repair with ``-repair_tns 100``, hold repair
with the kit's hold buffers, capped at 10%):

* with the reserves of section 9 (M2 25% down to M7 5%), the setup
  repair stopped at its first move with

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (386, 209) usage=65535 limit=3300

  on 1, 4 and 8 threads alike. The gcell (220.0 to 221.2 um, 119.1 to
  119.7 um) lies at the east edge of the spill directory's SRAM halo,
  where its rows begin. Catching the error and ending the incremental
  route aborted the program (an assertion in the router's congestion
  report), so a stage cannot recover from it;
* with the global router's ``-use_cugr`` instead, 6,079 overflows, and
  the repair's placement failed (DPL-0036);
* with no reserves on any layer, the global route used 20.4% of the
  resources with no overflow after one extra iteration, and the repair
  ran through: setup -68.2 ps to -59.8 ps (total -9,149 ps to -1,006
  ps), hold -39.1 ps to +4.5 ps with 3,038 hold buffers, 43,789
  instances, utilization 86.1% of the top's rows.

The route stage now has no reserves and repairs on the global routes
(commit cdf43ed). The setup that stays is the spine's clock spread: the
worst path, ``u_directory.spilled[160]`` to ``u_directory.done[122]``,
launches at 556.0 ps and captures at 468.4 ps, through a 256-wide
broadcast of seven buffers. The detailed route of this trial (6 threads)
is in section 12.

12 Detailed route without reserves
=================================

The route stage of commit cdf43ed on the trial above went on to detailed
routing (6 threads): 34,659 violations after the first pass, then 13,525,
12,384 and 6,022, about 20 minutes an iteration, against 18,126, 3,725,
2,727 and 172 for the route of section 9. Of the 6,022, 5,120 lay in the
spine's south-west quarter (x 180 to 200 um, y 0 to 80 um), where the
port buffers, the memory-port logic and the new hold buffers stand in
rows 86% full; they were Lef58EolKeepOut (2,401), shorts (1,875) and
spacing, on M2 to M4. Without reserves the global route leaves no room
for pin access there. The run was stopped after the fourth iteration as
not converging; it is not a result.

13 Repair without reserves, guides with reserves
=================================================

Trial A: the repair on a global route with reserves on M2 (25%) and M3
(20%) only stopped as in section 11:

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (434, 209) usage=65535 limit=3300

at the east ends of the rows between the spill directory's SRAM and the
east slices (x 247.4 um, y 119.1 um); the first case (section 11) was at
the west ends of the same rows. The repair therefore runs on the global
route without reserves, and a second, complete global route with the
reserves of section 9 then gives the detailed router its guides (trial
B, 4 threads): no overflow (26.15% of the resources); on its wires
setup -66.8 ps (-3,643 ps in all) and hold -23.3 ps (-1,183 ps in all),
which the ECO stage takes up. Its detailed route had 21,764 violations
after the first pass, against 34,659 on the guides without reserves and
18,126 in section 9. By iteration (4 threads, beside other runs):

    21764 6477 5411 1708 1111 961 838 778 666 633 536 453 342 271

Of the 633 after the tenth iteration, 510 lay in one 10 um square at the
south edge (x 180 to 190 um, y 0 to 10 um), the west port window, among
the ``mem_rsp_data`` ports, their buffers and the refill buffers' data
nets. The detailed route of section 9 had reached none after 8
iterations with the same windows; this one converges more slowly, for
a cause not read. The trial was stopped after 14 iterations to free its
threads; it is not a result.

14 Open
=======

Section 9's route is the top of run ``signoff_second_pass``, on the
slice of run ``signoff_first_pass``. The top's repairs after routing
need a form whose new wires route; 3,315 hold buffers and 4,213 changed
cells in all were more than the incremental global route finished. The
route stage of commit 73f6edb (sections 11 and 13) has not been routed
to the end, and the ECO stage has not been tried on it.

15 Detailed route of trial B to its 19th iteration
=================================================

Trial B's guides (section 13) were routed again from its database on 6
threads, in a session of their own. The counts repeat those of section 13
exactly, and go on:

    21764 6477 5411 1708 1111 961 838 778 666 633 536 453 342 271 168
    168 168 546 194

The run was ended by the machine's memory limit in its 19th iteration
(187 violations at 90%), as the process that was marked to go first.
Of the 194 after the 18th iteration, 186 lay in the two 10 um squares at
x 180 to 190 um, y 0 to 20 um (Lef58EolKeepOut 82, shorts 41, spacing
32; M4 72, M2 56, M3 43). The route of these guides does not converge
there: the router's stronger passes from the 15th iteration on move the
same violations about. In that window stand about 300 ``mem_rsp_data``
ports on M3, M5 and M7 within 21 um of edge, a buffer on each, and the
first register stage, 70 to 86% of the rows' area in 5 um bins, with
700 to 850 pins in each 25 um2.

16 Padding at the west port window
==================================

A trial from trial B's database gave the 1,494 cells placed in the west
port window (x 171 to 194 um, y 0 to 15 um) one site of padding on each
side, legalized them (at most 7.3 um of displacement) and routed again
with the guides' reserves: no overflow, setup -51.2 ps and hold -26.1 ps
on the global routes. Its detailed route (4 threads) counted 21,583 and
then 5,974 violations, of which 1,301 stood in the window, against
21,764, 6,477 and 1,432 without padding. A tenth fewer does not make the
route converge, so the trial was stopped after its second iteration and
the flow is unchanged. The window's density is set by the ports and the
memory's pin edge beside it rather than by the cells' spacing: the
south refill buffer's 521 M4 pins face west across the same 23 um
channel, at y 6 to 53 um, and the rows below them carry the port
buffers of about 300 ``mem_rsp_data`` ports.

17 The top on the slice of the new RTL
======================================

The clean ``make signoff`` (run ``make_signoff``, section 3) placed the
top again on the views of the slice of commit 00bd538 (``make top-gds
THREADS=8`` in its clone, after the top's stages were made to depend on
the slice's views, commit 07e91f4). Figures at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Instances
   * - Placement
     - +6.4
     - -14.0
     - 35,628
   * - Clock tree and its repairs
     - -79.8
     - -94.6
     - 40,728
   * - Global route without reserves
     - -56.7
     - -76.9
     - 40,728

The slice's own tree now reads 378.0 ps at the top, against 267.3 ps
for the slice of run ``signoff_first_pass``, so the tree put the slice
pins 126.0 to 186.7 ps after their targets of 87.2 to 144.7 ps, and the
hold repair of the clock stage stopped at its cap (3,703 buffers,
RSZ-0060). The route stage's repair on the global route found 4,608
endpoints with hold misses and stopped at its cap as well (4,079
buffers); legalizing them moved cells by 0.6 um on average and raised
the wire length by 9%. Its incremental global route was still running
48 minutes later, when this was written. The top cannot be balanced
until the slice's insertion comes down (run ``slice_clock_tree``,
section 4), so this route is not a result for the top's figures.

18 A route stage of bounded length
==================================

The route of section 17 was stopped when the session ended, still in
the incremental global route after the repair's legalization, over an
hour into the stage. The repair on the global routes stopped at its cap
with hold at -7.2 ps (from -76.9 ps), with the endpoints at the slices'
inputs (``u_slice0/scan_in[2]``, ``u_slice0/vin0_data[65]``): the
slice's timing view asks for its inputs to be held until its own tree,
378.0 ps long, has clocked them. The stage's design now keeps its
length bounded, since ``make signoff`` builds the top in one go:

- The legalization after the repair is not followed by an incremental
  global route. The complete global route with reserves, which the
  stage runs next for the detailed router's guides, replaces every
  route anyway; the repair keeps its own nets' global routes up to date
  while it works.
- The detailed router stops after its 16th iteration. Trial B
  (section 15) stood at 168 violations from its 14th iteration on, all
  in the west port window, at 5 to 10 minutes an iteration.
- The ECO's router works for 8 iterations and tears up no nets, since
  each iteration works on the west window's violations again.

What these bounds leave is counted by the sign-off's checks and listed
among its failures.

19 The route stage without hold buffers
========================================

On the fresh clone of ``make signoff`` (run ``make_signoff``, section 4),
the route stage's repair inserted 4,078 hold buffers for the slices'
inputs and its guide route with reserves overflowed (25,373 overflows,
GRT-0116). Without the route stage's hold repair (commit e840f01), the
guide route had no overflow (587,732 um) and the detailed router
(8 threads) read, by iteration, with the violations in the west port
window (x 170.6 to 194.1 um, y under 30 um) counted from the reports
that it writes after each iteration:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Iteration
     - Violations
     - In the west window
   * - 0
     - 19,426
     -
   * - 1
     - 4,279
     - 365
   * - 2
     - 3,453
     - 243
   * - 3
     - 449
     - 2
   * - 4
     - 318
     - 0
   * - 5
     - 209
     - 0

Trial B (section 15), whose route stage had repaired hold, stood at
1,708 violations after iteration 3 and stalled near 170 in the west
window. The window's stall came with the hold buffers, which the repair
had put on the memory response ports' paths there. What is left after
iteration 5 lies in the west channel between the two refill buffers (x
180 to 190 um, y 50 to 60 um: 176 of 209), where both buffers' pin
edges face the south-west slice.

A trial with half of the memory response ports on M5 and M7 under the
southern refill buffer (a floorplan change, begun before this route's
figures were known) was stopped in its router's first iteration, since
the window no longer stalls; it gave no figures.

20 The ECO router's stop on a pin without access
-----------------------------------------------

The ECO stage of the routed top stopped three times with DRT-1231 in
its router's first iteration (run ``make_signoff``, section 4), each
time on the scan-enable pin of flip-flop ``mem_req_data[129]`` by the
east port window, which no ECO had changed. The ECO of commit faef641
(30 slew buffers, one resized cell, 61 nets routed again) was run again
in a trial on the routed top of the fresh clone of commit f45d93d (3
threads), with the router called through a routine that, on DRT-1231,
takes the pin named in the router's log, removes the wires of the nets
of every cell within 2 um of it (193 nets), and routes again. The first
attempt stopped as before, after 30 minutes:

    [ERROR DRT-1231] Pin mem_req_data\[129\]$_DFF_P_/SE does not have access point
    eco: route attempt 1 stopped at 1 pins without access; 193 nets around them lose their wires

and the second went past the first iteration (1,990 violations). The
trial ended in the second iteration, when the machine ran out of memory
beside the detailed route of the fresh clone of commit eda152b; its
convergence is not known.

The same stop came on a trial slice (port buffers placed by global
placement, ``slice_clock_tree`` section 7) with no repair at all: the
routed database, with its fillers removed and an incremental global
route without changes, stopped the router on the scan-enable pin of
``u_slots.entry[17].tag[7]``; with that cell's own 5 nets unrouted it
routed again without violations after 4 iterations (65, 6, 9, 0). A
stop of this kind therefore needs no change near the pin. The flow's
ECO routes now take the pin from the log and unroute the cell's own nets
first, then those of cells within 0.5 um, then within 2 um (commit
following this record; flow/lib/finish.tcl). The top's ECO still
repairs nothing.

.. ======================================================================
.. ir_eco.rst : IR hot-spot ECO on the routed databases
.. ======================================================================

=====================================
ECO run: IR hot spots
=====================================

1 Design
========

The ECO works on a copy of each level's final database and leaves the
RTL, constraints and flow scripts as they are (``make eco``, scripts in
``eco/``). Each level goes through the same steps.

1. The flow's own drop analysis (``ir.tcl`` of the level, vectorless, at
   SS) maps the start database.
2. Every 1 um tile whose drop lies within 30% of its rail's worst (35% at
   the top) is hot, and hot tiles within 2 um of each other form a region
   (``eco/hot_spots.py``).
3. Over each region an M5 strap of the region's net is placed on the free
   M5 track nearest the worst point, from the net's nearer M6 strap across
   the region's rails. It is joined to the M6 strap by the grid's own M5 to
   M6 via and to each rail of its net by the grid's own stack of cuts (V2
   to V4), copied from a regular crossing, so every new shape is one that
   pdngen already drew. The strap keeps 72 nm from every other M5 shape
   and reaches at most 1.2 M6 pitches. A stack needs M2 to M4 clear of
   clock wires, pins and supply shapes. On the slice up to five plain
   signal nets may give way to a stack and are routed again, at the top
   none. A strap that stands no nearer the worst point than half the
   distance of the rail's own stack on that side is not placed.
4. Each clock buffer of a region moves along its row until its centre
   stands over the nearest stack of the region's net that a free stretch
   of the row reaches, one buffer to a stack. The designed trunks' FIRM
   buffers and buffers on nets with a non-default rule stay, and so does
   a buffer that the legalizer would put in another row or no nearer its
   stack.
5. The moved buffers' nets and the displaced signal nets lose their wires
   and are routed again among the finished wires (``route_eco`` of the
   flow), and the rows are filled.
6. The level's own extraction and last repair (``extract.tcl`` and
   ``eco.tcl``) follow unchanged: sizing and buffering with unchanged
   cells locked, where setup, hold or slew fail, and a clean route. The
   slice's views are then written, and the ECO stops if the slice's
   abstract changed, since the top holds it in its own database.

The rails are 18 nm wide on M1 and M2, and at the kit's correlation the
pair reads about 28 ohm/um, against about 20 ohm for a stack of cuts. A
clock buffer's drop therefore follows its distance along the rail to the
nearest stack, which is why a stack beside the buffer, or the buffer over
a stack, clears a hot spot that wider straps would not.

2 Slice
=======

2.1 Run
-------

The start was slice trial r4 (final database, SPEF, GDS and views of
commit 1591092, and its sign-off folder), copied into ``build/sor_slice``,
and ``make eco-slice THREADS=3`` ran on it. The flow's map put 47 regions
over 30% of its worst, each at a clock buffer.

::

    ir_eco: 47 hot regions
    ir_eco: 31 straps with 289 vias over 47 regions, 102 signal nets to route again
    ir_eco: 40 clock buffers moved, 152 nets to route again
    eco: 0 nets with violations after the route among the finished wires
    eco: setup 4.3 ps, hold 2.6 ps

The 31 straps hold 53.1 um of M5 and 86 stacks. Sixteen regions found no
free track. The route among the finished wires read 1,008 violations
after its first iteration and none after its seventh. Timing met after
the route, so the last repair changed nothing.

2.2 Result
----------

The following table compares sign-off's ``ir`` check on trial r4 with
``signoff run signoff/sor_slice_eco.toml`` on the ECO database, both at
the workload's 30.2 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - r4 VDD
     - ECO VDD
     - r4 VSS
     - ECO VSS
   * - Worst drop (mV)
     - 1.356
     - 1.196
     - 1.391
     - 1.228
   * - Worst drop (%)
     - 0.215
     - 0.190
     - 0.221
     - 0.195
   * - Flow's estimate, worst (mV)
     - 1.275
     - 1.159
     - 1.261
     - 1.178

Of the 12 instances within 20% of r4's worst VDD drop, one stays above
that level after the ECO, and of the 5 on VSS two do. The following table
lists sign-off's worst instances of r4.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Instance (rail)
     - r4 (mV)
     - ECO (mV)
     - Change
   * - ``clkbuf_4_11__f_clk_zone_a_regs`` (VDD)
     - 1.356
     - 0.789
     - strap, moved
   * - ``clkbuf_3_5_0_clk_zone_west_regs`` (VDD)
     - 1.319
     - 0.774
     - strap, moved
   * - ``clkbuf_3_1_0_clk_zone_b`` (VDD)
     - 1.265
     - 1.196
     - no free track, moved 3 sites
   * - ``clkbuf_branch_east`` (VDD)
     - 1.191
     - 0.632
     - strap (FIRM, not moved)
   * - ``clkbuf_0_clk_zone_east_regs`` (VSS)
     - 1.391
     - 0.627
     - strap, moved
   * - ``clkbuf_regs_3_`` (VSS)
     - 1.319
     - 0.475
     - strap, moved
   * - ``clkbuf_3_1_0_clk_zone_b`` (VSS)
     - 1.209
     - 1.228
     - no free track, moved 3 sites

The moved buffers changed by -48 to +3% on VDD and -64 to +17% on VSS. A
buffer centred over one rail's stack can move away from the other rail's
(``clkbuf_3_4_0_clk_zone_west_regs``, 0.671 to 0.783 mV on VSS).
``clkbuf_3_1_0_clk_zone_b`` now sets both rails' worst. No track within
1.35 um of it had a free M5 run to an M6 strap with a stack on its rail,
and its row left room for a move of 3 sites only. The trunk buffers
``clkbuf_branch_west`` and ``clkbuf_root`` (1.08 and 1.00 mV on VDD) come
next. They were not hot on the flow's map, and they are FIRM.

The maps below show sign-off's drop on each rail, r4 on the left and the
ECO on the right, at one scale (red at r4's worst, grey where no cell
stands), drawn by ``make eco-pictures-slice`` with ``ECO_BEFORE_SLICE``
set to r4's sign-off maps.

.. image:: ir_eco_slice_vdd.png

.. image:: ir_eco_slice_vss.png

2.3 Timing and the frozen check
-------------------------------

The following table gives sign-off's figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r4
     - ECO
   * - Setup WNS, SS
     - +3.2 ps
     - +4.3 ps
   * - Hold WNS, FF
     - +5.7 ps
     - +2.6 ps
   * - Setup WNS, FF / hold WNS, SS
     - +196.4 / +27.9 ps
     - +197.2 / +27.8 ps
   * - Mean clock latency / skew, SS
     - 248.9 / 41.9 ps
     - 250.1 / 45.8 ps
   * - Port skew
     - 19.7 ps
     - 20.9 ps
   * - Power, workload
     - 30.17 mW
     - 30.19 mW
   * - Router violations
     - 0
     - 0

The frozen check kept ports, logic, pins, pin order and the outline (0
changes each), with 0 cells added, removed or resized, 40 cells moved and
266 nets rerouted. The run passed 29 checks, drc and lvs among them. It
failed only ``record``, since ``runs/signoff.csv`` has no row for
``sor_slice_eco`` (listed in ``signoff/pending``). The abstract was
identical to r4's, and the SS view's mean clock arrival read 219.5 ps
against 218.3 ps.

2.4 Run times
-------------

On three threads beside other runs: the flow's map 1.5 minutes, the
strap and buffer step with its route 44 minutes, extraction, last step,
GDS and views 4 minutes, the final map 1 minute, and sign-off 20 minutes.

The database was built before the two last changes to the ECO scripts
(straps at most 1.2 M6 pitches long, buffers on nets with a non-default
rule kept, and the displaced nets made a setting of each level). A rerun
of the strap and buffer step with the present scripts wrote the same
straps and moves line for line, and its route was stopped.

3 Top
=====

3.1 Runs
--------

The start was the routed top trial without its flow ECO (the database of
sign-off run t1, built on the views of slice trial r3), copied into
``build/sor_top``. Every top run took the views and GDS of the slice's
ECO. The flow's map put 103 regions over 35% of its worst. Three runs
of the strap and buffer step were made, and none reached a clean route.
The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Run
     - Straps
     - Vias
     - Nets displaced
     - Buffers moved
     - Route among the finished wires
   * - 1, five nets a stack
     - 45
     - 897
     - 238
     - 149
     - 60 nets, 212 violations after 10 iterations
   * - 2, straps capped
     - 42
     - 414
     - 180
     - 148
     - 53 nets, 120 violations after 10 iterations
   * - 3, free stacks only
     - 11
     - 65
     - 0
     - 132
     - 10 nets, 10 violations, also after both region rip-ups

Every route stopped first at a pin without access point that the ECO had
not touched (DRT-1231 at ``u_output.fifo_data[408]$_DFF_P_/D`` and
``bist_fail_bits[7]$_SDFFE_PP0P_/D``), and the flow's retry cost one to
two more first iterations of 13 minutes each. In run 1 the nearer M6
strap of two regions at the spine's east edge ended short of the strap's
track, and each strap ran 35 um down to the next M6 strap with 41 and 66
stacks, and the clock trunk's column net (``clknet_trunk_column_east``)
ended with 40 M3 shorts against them in the 10 um squares at x 240 um.
Straps are now capped at 1.2 M6 pitches. The violations of run 2 lay
where straps with 9 to 11 displaced nets met moved buffers, so the top
now takes free stacks only. In run 3 the 10 violations left all
involve rerouted clock nets: five M3 spacing violations between a leaf
net of ``g_packer[3]``'s gate 3 and a column of the grid's own VSS stacks
at x 229.34 um (y 62.1 to 64.3 um), four M2 shorts, each on the leaf
net of a spine or packer clock buffer, and one V6 cut spacing on a clock
net of ``u_output``. Ten violations were left after each of the two
region rip-ups as well, and their cause was not found.

::

    violation type: Metal Spacing   srcs: net:VSS net:clknet_4_9__leaf_g_packer\[3\].u_packer.g_gate\[3\].u_gate.gated_clk
      bbox = (229.3380, 62.6230) - (229.3550, 62.6570) on Layer M3
    violation type: Short           srcs: net:clknet_8_207_0_clk_spine_regs net:net8496
      bbox = (223.8070, 161.6760) - (223.8440, 161.6940) on Layer M2

Run 3 had reached the full re-route of the top (42,625 nets)
after 1 hour 55 minutes and was stopped there, since the top's last full
re-route took 45 minutes and left one violation (run ``top_clock_trunk``,
section 7). The flow's own last repair, the top's GDS and its sign-off
were therefore not run, and the top has no ECO database.

3.2 What the top ECO would give
-------------------------------

Run 3's straps and moves were written without routing into a scratch
database, and the flow's map was taken on it. The following table gives
the flow's estimate (vectorless, 156.2 mW drawn, each slice at 24.9 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Database
     - VDD
     - VSS
   * - Top trial, start
     - 9.195 mV
     - 9.310 mV
   * - Run 3's straps and moves, unrouted
     - 9.198 mV
     - 9.313 mV

The worst region of the flow's map, the spill packers' clock buffers near
(232, 96) um, found neither a free track nor room to move. At sign-off's
worst points the map fell by 4 to 5%: ``clkbuf_8_70_0_clk_spine_regs``
from 6.275 to 6.027 mV on VDD and ``clkbuf_8_39_0_clk_spine_regs`` from
7.521 to 7.145 mV on VSS. The top's drop lies mostly in the bump mesh,
since the cells beside those buffers read within 0.75 mV of them in
sign-off's map, so straps on M5 and buffer moves can take little of it.

4 Flat figure
=============

``make eco-flat-ir`` (``eco/flat_ir.py``) adds on each rail the slice's
worst drop to the top's worst drop and scales the sum by 1.25, since
static drop is linear in power. The top's map has no node at the slice
pins, so its worst node anywhere stands in for the drop there, which can
only overstate the sum. Both maps are sign-off's, at the workload's power.
Without a top ECO database the target stops on the missing map. With the
top trial's map (``FLAT_TOP_IR`` set to sign-off run t1's folder) it read:

::

    rail   slice mV    top mV    sum mV   x1.25 %   worst points
    VDD       1.196     7.065     8.261      1.64   clkbuf_3_1_0_clk_zone_b (slice), clkbuf_8_70_0_clk_spine_regs (top)
    VSS       1.228     7.413     8.641      1.71   clkbuf_3_1_0_clk_zone_b (slice), FILLER_439_3669 (top)
    PASS: both rails within 3.0% at 1.25 times the workload's power

The top's figures are estimates, since the SRAM views are typical only.
The script was seen to fail on a top map whose drops were scaled by 2.2
(3.32% and 3.48%, two FAIL lines, exit 1), on a missing map and on a map
with one unreadable voltage.

5 Flow's map and sign-off's
===========================

The ECO takes its regions from the flow's own map so that it does not
depend on a sign-off folder. The flow's map is vectorless (0.5 on the
inputs, 0.25 inside), at SS, with the banks and memories at the
specification's powers. On the slice it drew 29.3 mW against the
workload's 30.2 mW, and both maps put every hot spot at a clock buffer.
Its worst read 1.275 and 1.261 mV against sign-off's 1.356 and 1.391 mV,
and every instance within 20% of sign-off's worst (12 on VDD, 5 on VSS)
lay in its regions. The trunk buffers ``clkbuf_branch_west`` and
``clkbuf_root`` read 0.74 and 0.75 mV on its map, under its 30% line,
and 1.08 and 1.00 mV on sign-off's.

On the top the maps differ. The flow's map puts each slice's 24.9 mW on
one node (9.2 mV there, left out of the regions) and keeps the spill
packers' gated clocks running, so its worst VDD lies at their buffers
near (232, 96) um. Sign-off's worst lies at
``clkbuf_8_70_0_clk_spine_regs`` (193.4, 55.4) um, at 68% of the flow's
worst, which is why the top's regions take 35% of the worst.

6 Open and unchecked
====================

- The top has no ECO database: its route among the finished wires did not
  converge (section 3.1), so its timing after the ECO is not known and
  ``signoff/sor_top_eco.toml`` has not been run. Its ``levels`` check
  also needs a passing run of the slice's ECO.
- ``sor_slice_eco`` failed ``record`` only on trial r4 (no row in
  ``runs/signoff.csv``); section 7 closes it on the slice of the make
  signoff of commit 13c25ee.
- ``clkbuf_3_1_0_clk_zone_b`` keeps the slice's worst drop on both rails.
- Sign-off's slice map shows the FIRM trunk buffers next, which the ECO
  neither moves nor found hot on the flow's map.
- The ECO ran on trials only: slice r4 and the top trial built on r3's
  views. The slice's abstract stayed identical to r4's, but the top trial
  holds r3's abstract, whose obstruction starts 0.156 um lower.
- ``make signoff`` runs both ECOs since commit bcab6e1. Its first run
  (commit 13c25ee) stopped in the slice's ECO on a report's name, which
  commit 4c33a41 corrects (section 7).

7 Slice ECO on the slice of make signoff, commit 13c25ee
========================================================

The slice ECO of ``make signoff`` of commit 13c25ee stopped at its first
step: the slice's drop stage now names its maps ``ir_place.*.csv`` (since
the hand-off views), and the ECO copied ``ir.VDD.csv``. Commit 4c33a41
takes the stage's own name. ``make eco-slice THREADS=4`` then ran in a
worktree of commit 4c33a41 on a copy of that run's final slice, whose
layout is that of trial r4, and gave the same ECO as section 2:

::

    ir_eco: 47 hot regions
    ir_eco: 31 straps with 289 vias over 47 regions, 102 signal nets to route again
    ir_eco: 40 clock buffers moved, 152 nets to route again
    eco: setup 4.3 ps, hold 2.6 ps
    eco: 0 pins over their slew limit

``signoff run signoff/sor_slice_eco.toml --record`` passed every check but
``record``, which asked for the pending row to go once the figures were
written. With the row removed, a second run read:

::

    SIGNOFF PASS sor_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The drop went from 1.36 to 1.20 mV on VDD and from 1.39 to 1.23 mV on
VSS (0.22% to 0.19% on both, against the goal of 0.36%), with setup
+4.3 ps at SS and hold +2.6 ps at FF. The pictures of section 2 are
unchanged by it, since the maps before and after are those of r4.

8 Top ECO on trial T7
=====================

The top's IR ECO had not run through on any top since section 3. It was
run on trial T7's routed top (commit e0c9d91 with the ECO of commit
5725fea, run ``make_signoff``, section 12: sign-off read 1.88%, 11.84 mV,
against the 1.80% goal) with the slice's IR ECO database of the make
signoff of commit 4e89c2a, by ``make eco-top THREADS=6`` in a worktree,
with the slice's and the top's signed-off files taken as they stood
(``-o``). The first attempt stopped at once: the session wrapper of
commit 4e89c2a took the build folder's assignment for the command
(``TOP_BUILD_DIR=build/sor_top_eco: No such file or directory``); commit
35dd35d runs it through ``env``. The second:

::

    == sor_top_eco ir_start
    Percentage drop  : 2.14 %      (VDD, the flow's vectorless map)
    Percentage drop  : 1.73 %      (VSS)
    ir_eco: 38 hot regions
    ir_eco: 9 straps with 54 vias over 38 regions, 0 signal nets to route again
    ir_eco: 68 clock buffers moved, 116 nets to route again
    route among the finished wires: 620, 12, 6 and 0 violations
    eco: setup 5.1 ps, hold -6.7 ps
    eco: 117 memory input pins get a hold cell of their own
    eco: 425 nets to route again, 0 violations after the route
    setup_wns_ps  9.7
    hold_wns_ps   -5.2
    == sor_top_eco ir_final
    Percentage drop  : 2.12 %      (VDD)
    Percentage drop  : 1.66 %      (VSS)

For the first time the top's IR ECO routed clean among the finished
wires. It changed little: 29 of the 38 hot regions, those of the spine's
centre beside the branch point, where the roots of the packers' sixteen
gated trees and their first buffers stand together, had no free track for
a strap (``ir_eco.straps.rpt``), and the flow's map moved from 2.14% to
2.12% on VDD and from 1.73% to 1.66% on VSS. The goal of 1.80% on
sign-off's map (1.88% before) is therefore not expected from this ECO;
the cause is the crowding of the gated trees' roots at the spine's
centre, which the ECO moves only a few sites.

A second timing pass on that database (commit b3f2a3f makes two passes
the rule for the top's IR ECO) put cells on 3 more memory pins, routed
clean and read +12.4 ps setup and -4.5 ps hold, again on a write data pin
of refill buffer B (bit 21). Sign-off was not run on it.

.. ======================================================================
.. integration.rst : sor_top integration datasheet for the chip team
.. ======================================================================

=====================================
Sakai-SOR integration datasheet
=====================================

1 Design
========

1.1 Function and levels
-----------------------

Sakai-SOR (``sor_top``) is the tessellation stream-out reorderer of one
graphics engine. It takes vertices from eight tessellator streams, in which
patches complete out of order, and emits them on one 256-bit capture stream
with every patch in sequence order. Patches that do not fit on chip are
spilled to external memory through the memory port and read back in their
turn. Configuration, status and memory BIST are reached through a register
port on its own clock. The behaviour at the ports is specified in the
interface specification.

The block is built in ASAP7 at 1.06 GHz (``clk``, 943 ps) and is signed off
at SS, 0.63 V, 100 C with 5% OCV, with hold also met at FF. It has two
levels. The slice (``sor_slice``) is a hardened partition placed four times
(``u_slice0`` to ``u_slice3``), each with four fakeram_256x128 banks. The
top holds the four slices, the patch and spill directories, the two refill
buffers, the memory port, the output merge and the register port, with 20
SRAM macros in all. The last ``make signoff`` counted 114,894 cells across
all levels (run ``make_signoff``, section 5).

1.2 Sources of the figures
--------------------------

The design is not signed off. The last two ``make signoff`` runs from a
fresh clone, of commits 55aa911 and c3ea59c, signed off the slice and its
IR ECO and were stopped in the top's ECO (run ``make_signoff``, section
11). Its slice has the layout of slice
trial r4, and the slice's IR ECO on it is signed off as well (run
``ir_eco``, section 7). The last top judged by sign-off is a trial. Three
sources give most figures below:

* Slice trial r4 is the routed slice of commit 1591092 (run
  ``slice_clock_tree``, section 8), whose layout the make signoff of
  commit 13c25ee rebuilt unchanged.
* The slice's IR ECO database is the slice's final database for hand-off
  (run ``ir_eco``, section 7, and run ``handoff_views``, section 7).
* The top trial is the top routed on the flow of commit 1591092 with the
  slice views of trial r3, judged without and after its ECO (run
  ``top_clock_trunk``, section 7). The top's present clock stage has run
  in the make signoff of commit 13c25ee and in trials T2 and T3 (run
  ``make_signoff``, sections 8 to 10), none of which reached sign-off.
* Trial T6 is the top of commit c3ea59c routed on the slice of the make
  signoff of commit 55aa911 and judged by sign-off and the own checks
  without its ECO, which did not finish (run ``make_signoff``, section
  11). Where a row names T6, it replaces the top trial's figure.
* Trial T7 is the top of commit e0c9d91 (the subtree balance at the clock
  stage) on T6's placement, and T7f its database after the ECO passes of
  commits 88d3bf8 to b44c147, judged by sign-off (run ``make_signoff``,
  section 12). Where a row names T7 or T7f, it replaces T6's figure.

Every figure names its run, and a figure from a trial will change with the
next clean ``make signoff``.

1.3 Top outline
---------------

The slices stand as macros in two columns either side of an 80 um spine.
``u_slice0`` and ``u_slice1`` stand in the west column (R0) and ``u_slice2``
and ``u_slice3`` in the east column (MY), the even slices to the south, so
that the vertex edge of every slice faces out. The die width is
2 x 4.32 + 2 x 166.32 + 80 = 421.28 um, which is 421.254 um on the site
grid. The slices stand on a 2.16 um step, which both the rows (0.27 um)
and the M4 track pitch (0.048 um) divide, so that every slice pin lies on a
top M4 track. The widest gap on that step under the 12 um channel limit
gives a slice pitch of 114.48 um and a channel of 10.53 um, and the die
height is 2 x 2.16 + 2 x 103.95 + 10.53 = 222.75 um.

The following table lists the outline. Positions are lower-left corners
from the floorplan script and agree with the routed database of the top
trial.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Size (um)
     - Position (um)
   * - Die
     - 421.254 x 222.750
     - 0, 0
   * - Core margin
     - 1.08
     -
   * - ``sor_slice`` (1.6:1)
     - 166.32 x 103.95
     -
   * - ``u_slice0``, R0
     -
     - 4.320, 2.160
   * - ``u_slice1``, R0
     -
     - 4.320, 116.640
   * - ``u_slice2``, MY
     -
     - 250.614, 2.160
   * - ``u_slice3``, MY
     -
     - 250.614, 116.640
   * - Outer channels, west and east
     - 4.32
     -
   * - Channel between the slices of a column
     - 10.53
     - y 106.11 to 116.64
   * - Spine
     - 79.974
     - x 170.640 to 250.614
   * - Capture zone (output merge)
     - 40 from the north core edge
     -

The four spine memories are centred in the spine with their pins facing
west, below the capture zone and about 6 um apart, each with a 2 um halo. The
following table lists them from north to south as placed in the top trial.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Instance
     - Macro
     - Size (um)
     - y (um)
   * - ``u_directory.u_patch_dir.u_ram``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 139.632 to 181.632
   * - ``u_spill_directory.u_spill_dir.u_ram``
     - fakeram7_128x64
     - 16.72 x 21.6
     - 112.080 to 133.680
   * - ``u_refill.u_refill_a.u_ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 59.136 to 105.936
   * - ``u_refill.u_refill_b.u_ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 6.240 to 53.040

Inside a slice the banks stand in one row across the slice. The vertex pins
lie on its outer edge, every link to the top on its inner edge, and ``clk``
and ``rst_n`` at the south end of the inner edge, all on M4 tracks. Signals
route on M2 to M7 at the top and M2 to M6 in the slice. M8 and M9 carry
power only.

2 Pins
======

2.1 Placement rules and budgets
-------------------------------

The top's floorplan stage places the pins by the
following rules:

* Each ``vinN_*`` port stands on the west or east edge on M4, straight
  across the outer channel from the slice pin that it feeds.
* ``clk`` stands at the southwest corner on M5, at x 2.0 um.
* The ``cap_*`` ports stand on the north edge within the spine.
* ``mem_rsp_*``, the scan and test ports, ``reg_clk``, ``rst_n`` and
  ``reg_rst_n`` stand on the south edge in the west window beside refill
  buffer B (x 171.64 to 193.02 um).
* ``mem_req_*`` and ``cfg_*`` stand on the south edge in the east window
  beside refill buffer B (x 228.27 to 249.64 um).

Within a window or edge the pin placer picks each position and layer (M4
on the west and east edges, and M3, M5 or M7 on the north and south
edges), at least two tracks apart. The positions below are those of the
top trial's routed database and will move with the next floorplan, except
those of ``clk`` and the vertex ports, which are fixed by the script. Each
window keeps 1 um clear of the spine's edge and of the buffer, so that
every wire runs north into the spine's rows.

Every budget counts from the mean clock arrival at the top's own registers
(section 3.4), with 0 ps as the minimum delay. Each input is driven by
BUFx4_ASAP7_75t_R and each output is loaded with 5 fF. In shift mode every
port has 30% of the 10 ns shift period (3.0 ns) in and out.

2.2 Vertex streams
------------------

Streams 2k and 2k+1 belong to slice k. The following table lists the ports
of stream N, N = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 22 8 32

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Budget, func
   * - ``vinN_valid``
     - in
     - 1
     - west (N < 4), east
     - M4
     - 470 ps (49.8%)
   * - ``vinN_data``
     - in
     - 128
     - west (N < 4), east
     - M4
     - 470 ps (49.8%)
   * - ``vinN_ready``
     - out
     - 1
     - west (N < 4), east
     - M4
     - 470 ps (49.8%)

The following table lists where each stream's pins stand in the top trial.
Pin centres lie at x 0.048 um on the west edge and x 421.206 um on the east
edge, and each pin is 0.096 x 0.024 um.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Streams
     - Slice
     - Edge
     - y of the pin centres (um)
   * - 0, 4
     - ``u_slice0``, ``u_slice2``
     - west, east
     - 54.156 to 66.540
   * - 1, 5
     - ``u_slice0``, ``u_slice2``
     - west, east
     - 41.676 to 54.060
   * - 2, 6
     - ``u_slice1``, ``u_slice3``
     - west, east
     - 168.636 to 181.020
   * - 3, 7
     - ``u_slice1``, ``u_slice3``
     - west, east
     - 156.156 to 168.540

2.3 Capture port
----------------

The following table lists the capture port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 16 32

   * - Port
     - Dir
     - Width
     - Edge
     - Layer, trial
     - Budget, func
   * - ``cap_valid``
     - out
     - 1
     - north
     - M3
     - 380 ps (40.3%)
   * - ``cap_ready``
     - in
     - 1
     - north
     - M3
     - 380 ps (40.3%)
   * - ``cap_data``
     - out
     - 256
     - north
     - M3, M7
     - 380 ps (40.3%)
   * - ``cap_keep``
     - out
     - 2
     - north
     - M3
     - 380 ps (40.3%)

In the top trial the capture pins stand between x 199.504 and 224.976 um.

2.4 Memory port
---------------

The following table lists the memory port. The response pins stand in the
west window, since the responses feed the refill buffers, whose pins face
west.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 22 14 26

   * - Port
     - Dir
     - Width
     - Edge, window
     - Layer, trial
     - Budget, func
   * - ``mem_req_valid``
     - out
     - 1
     - south, east
     - M5
     - 425 ps (45.1%)
   * - ``mem_req_ready``
     - in
     - 1
     - south, east
     - M5
     - 425 ps (45.1%)
   * - ``mem_req_write``
     - out
     - 1
     - south, east
     - M5
     - 425 ps (45.1%)
   * - ``mem_req_addr``
     - out
     - 32
     - south, east
     - M3
     - 425 ps (45.1%)
   * - ``mem_req_data``
     - out
     - 256
     - south, east
     - M3, M5
     - 425 ps (45.1%)
   * - ``mem_rsp_valid``
     - in
     - 1
     - south, west
     - M7
     - 425 ps (45.1%)
   * - ``mem_rsp_ready``
     - out
     - 1
     - south, west
     - M7
     - 425 ps (45.1%)
   * - ``mem_rsp_data``
     - in
     - 256
     - south, west
     - M3, M5, M7
     - 425 ps (45.1%)

In the top trial the request pins stand between x 228.348 and 244.284 um
and the response pins between x 172.624 and 193.020 um.

2.5 Register port
-----------------

The register port is timed on ``reg_clk``. The following table lists it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 22 14 26

   * - Port
     - Dir
     - Width
     - Edge, window
     - Layer, trial
     - Budget, func
   * - ``cfg_req``
     - in
     - 1
     - south, east
     - M3
     - 2.0 ns (40%)
   * - ``cfg_write``
     - in
     - 1
     - south, east
     - M3
     - 2.0 ns (40%)
   * - ``cfg_addr``
     - in
     - 8
     - south, east
     - M3
     - 2.0 ns (40%)
   * - ``cfg_wdata``
     - in
     - 32
     - south, east
     - M3
     - 2.0 ns (40%)
   * - ``cfg_ack``
     - out
     - 1
     - south, east
     - M3
     - 2.0 ns (40%)
   * - ``cfg_err``
     - out
     - 1
     - south, east
     - M3
     - 2.0 ns (40%)
   * - ``cfg_rdata``
     - out
     - 32
     - south, east
     - M3
     - 2.0 ns (40%)

In the top trial the register pins stand between x 228.285 and 233.685 um.

2.6 Test ports
--------------

The following table lists the scan and test ports. Their functional budgets
are 30% of the period of the clock that shifts each chain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 16 26

   * - Port
     - Dir
     - Width
     - Edge, window
     - Layer, trial
     - Budget, func
   * - ``scan_en``
     - in
     - 1
     - south, west
     - M3
     - 283 ps (30%)
   * - ``scan_in[47:0]``
     - in
     - 48
     - south, west
     - M3, M7
     - 283 ps (30%)
   * - ``scan_out[47:0]``
     - out
     - 48
     - south, west
     - M3, M5, M7
     - 283 ps (30%)
   * - ``scan_in[48]``
     - in
     - 1
     - south, west
     - M3, M7
     - 1.5 ns of ``reg_clk`` (30%)
   * - ``scan_out[48]``
     - out
     - 1
     - south, west
     - M3, M5, M7
     - 1.5 ns of ``reg_clk`` (30%)
   * - ``test_mode``
     - in
     - 1
     - south, west
     - M3
     - held at 0 by case analysis

In the top trial the scan pins stand between x 171.693 and 190.812 um,
``scan_en`` at 173.997 um and ``test_mode`` at 175.293 um.

2.7 Clocks and resets
---------------------

The following table lists the clock and reset ports. The resets have no
budget. Each is bounded to one core period (943 ps) from its port, without
a hold check, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 26 10 32

   * - Port
     - Dir
     - Width
     - Edge, position
     - Layer
     - Timing
   * - ``clk``
     - in
     - 1
     - south, x 1.980 um (fixed)
     - M5
     - 943 ps, 10 ns in shift mode
   * - ``reg_clk``
     - in
     - 1
     - south, west window, x 181.584 um in the trial
     - M7
     - 5.0 ns or longer, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - south, west window, x 181.712 um in the trial
     - M7
     - bounded to 943 ps, synchronized on ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south, west window, x 187.728 um in the trial
     - M7
     - bounded to 943 ps, synchronized on ``reg_clk``

3 Clock entry
=============

3.1 Clocks
----------

The two clocks are asynchronous to each other. The register handshake
crosses between them through two-stage synchronizers, and every crossing
path is bounded to one core period (943 ps) without a hold check. The
following table lists the clocks as the constraints define them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Uncertainty, setup and hold
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
     - Slices and all top logic
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - 28 ps, 8 ps
     - Register port front end (85 registers in the top trial)

3.2 Trunk and trees
-------------------

The core clock enters at the southwest corner, where the GPU's clock spine
ends. The port drives only the 2 um of wire to a BUFx10 in the corner.
From there the trunk runs 108.2 um north up the west channel to the
channel between the western slices and east along that channel in three
BUFx16f stages of about 87 um, to a branch point (BUFx16f) on the spine's
axis between the two refill buffers. The branch point drives an H to two
mirrored BUFx24 column buffers, each of which drives the ``clk`` pins of
its two slices over 60.5 um (west) and 60.2 um (east). Where the slice
pins would land more than 10 ps ahead of their target, each column buffer
gets a stage ahead of it, whose size the clock stage chooses so that the
pins land nearest the target. A BUFx12f beside
the branch point drives a 56.5 um root wire north to the spine's own tree,
which the tree builder makes under it. Every trunk buffer is SLVT and
placed on a site that the clock stage chooses. The committed clock stage
routes the clock's inner nets on M6 and M7. The top trial routed them on M4
to M7 (run ``top_clock_trunk``, sections 1 and 7).

The spine's registers are balanced to the slices' registers, so that the
slice pins arrive ahead of the spine's mean by the slice's own mean tree
latency (from the slice's SS timing view). Each slice builds its own tree from
its ``clk`` pin: a trunk of SLVT buffers to one tap in each of four zones,
clock gates cloned to the leaves, and one tree a zone. ``reg_clk`` has its
own tree from its port.

3.3 Budgets and figures
-----------------------

The insertion budget of 595 ps, from the ``clk`` port to the latest
flip-flop at SS with derates, is shared as 280 ps for the top to the slice
pins and 250 ps for the slice tree before derates (294 and 263 ps with the
5% late derate), which leaves 38 ps for the spine's leaves and extraction.
The skew target is 100 ps across the hierarchy and 80 ps within a slice,
which is the slice's 60 ps spread with the derates on its unshared 250 ps.
The four slice pins are to match within 10 ps.

The following table gives the clock figures against their targets. None of
them comes from a clean ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 22 28

   * - Figure, at SS
     - Target
     - Measured
     - Run
   * - Flat insertion, ``clk`` port to latest flip-flop
     - 595 ps
     - 548.9 ps
     - trial T7, a copy of ``make check-clock-tree`` without its stop on
       T7's 25 idle clock buffers (``make_signoff``, section 12)
   * - Flat skew within a slice
     - 80 ps
     - 69.2 ps
     - as above
   * - Flat skew across the hierarchy
     - 100 ps
     - 128.6 ps (fails), a slice's latest register against a packer's
       earliest (153.1 ps on T6)
     - as above
   * - Slice tree, mean latency
     - 250 ps
     - 248.9 ps
     - slice trial r4, sign-off (``slice_clock_tree``, section 8)
   * - Slice tree, skew
     - 60 ps spread
     - 41.9 ps
     - as above
   * - Slice clock-pin slew at TT
     - 60 ps
     - 32.3 ps
     - as above
   * - Slice pins against their target
     - within 10 ps
     - +1.3 to +8.2 ps, 6.9 ps between the pins
     - trial T7's routed top, the flow's extraction at SS (``make_signoff``, section 12)
   * - Spine registers, min, mean and max
     -
     - 512.5, 536.2 and 578.5 ps (spread 66.0 ps; T6 109.9 ps)
     - trial T7's clock stage, placement parasitics
   * - ``reg_clk`` registers, mean and spread
     -
     - 99.0 ps and 5.5 ps
     - as above, the stage's arrival report
   * - Port skew of the top
     - 47.15 ps
     - 25.9 ps; clock-pin slew 55.9 ps at TT (60 ps limit), latency 454.9 ps and skew 77.6 ps at SS
     - trial T7f, sign-off (``make_signoff``, section 12)

The clock-stage figures use placement parasitics. The clock stage
balances each clock gate's and split buffer's subtree to within 10 ps of
the spine's mean where it can (run ``make_signoff``, section 12); the
ungated registers by the spine's south edge stay 25 to 47 ps late, and
the packers' gated subtrees spread up to 20 ps below the mean, which with
a slice's latest register sets the skew across the hierarchy. Flat insertion with a slice tree near its 250 ps
target has been read on this trial only. The last clean
``make signoff`` read 778.3 ps insertion, 379.2 ps skew across the
hierarchy and 245.0 ps within a slice (run ``make_signoff``, section 5).

3.4 What the chip's clock must provide
--------------------------------------

The chip must deliver ``clk`` at 943 ps to the M5 pin at the southwest
corner and ``reg_clk`` at 5.0 ns to its pin on the south edge, and both
at 10 ns in shift mode. The block is timed with a
BUFx4_ASAP7_75t_R driving each clock port and with 28 ps of setup and 8 ps
of hold uncertainty on each clock, which must cover the jitter of the
clock that the chip delivers. The constraints set no source latency, and
the design plan gives no budget for it.

Every port budget of section 2 counts from the mean clock arrival at the
top's own registers, not from the clock port. The chip must therefore
clock its registers on the other side of a port at that arrival, that is,
balance its own tree to the block's insertion (the spine's mean, 515.5 ps
at the top trial's clock stage). Any difference between the two arrivals
comes out of the port's budget.

4 Power
=======

4.1 Bumps and supply pins
-------------------------

The bumps stand on a 50 um grid centred on the die, VDD and VSS in a
checkerboard, so each rail's bumps are 70.7 um apart. Each bump is 16 um
square. On the 421.254 x 222.750 um die the grid has 9 columns and 5 rows
(23 VDD and 22 VSS bumps), the first bump centre at x 10.627 um and
y 11.375 um. The bump at column c and row r, both counted from 0 at the
southwest, is VDD when c + r is even. Sign-off feeds each bump at five
points along every M9 strap of its rail under it.

The top's supply pins are its M9 straps (VDD and VSS, 67 a rail in the top
trial). The slice's supply pins are its M6 straps, on which the top's M7
straps land. The spine memories are fed on their M4 supply pins from M5
straps.

4.2 Grid
--------

The following table lists the grid of each level. A pitch is that of a
VDD and VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 14 36

   * - Layer
     - Level
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - both
     - 0.018
     -
     - 0.54
     - Followpin rails on every row
   * - M5
     - slice
     - 0.12
     - 0.072
     - 2.7
     - Straps, with a pair of its own beside each bank halo that faces rows
   * - M5
     - top
     - 0.12
     - 0.072
     - 5.4
     - Straps, shifted so that a pair stands just outside the refill buffers' halo
   * - M6
     - both
     - 0.288
     - 0.096
     - 5.4
     - Straps, the slice's supply pins
   * - M7
     - top
     - 0.544
     - 0.544
     - 5.4
     - Straps that land on the slices' M6 pins
   * - M8
     - top
     - 2.0
     - 1.125
     - 6.25
     - Mesh, a pair centred under every bump row
   * - M9
     - top
     - 2.0
     - 1.125
     - 6.25
     - Mesh, a pair centred under every bump column, the top's supply pins

Because 6.25 um divides the 50 um bump pitch, each bump covers two M9
straps of its own rail.

4.3 Static drop
---------------

The specification allows 3% a rail at 1.25 times the power-virus power.
Static drop is linear in current, so this is 2.4% at the simulated power,
shared as 2.0% for the top grid and 0.4% inside the slice. The following
table gives the drop and power of each level. Every figure rests on the
fakeram views, which have a typical corner only, and on fixed macro powers
(3.0 mW for each 256x128 and 64x256 macro, 1.2 mW for each 256x32 and
128x64 macro), so all of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Figure, at SS
     - Share
     - Measured
     - Run
   * - Slice static drop
     - 0.4%
     - 0.22% (1.39 mV)
     - slice trial r4, sign-off ir (``slice_clock_tree``, section 8)
   * - Slice static drop after the IR ECO
     - 0.36% (ECO goal)
     - 0.19% (1.20 mV on VDD, 1.23 mV on VSS)
     - ``sor_slice_eco``, sign-off ir (``ir_eco``, section 7)
   * - Top static drop, worst rail
     - 2.0% (ECO goal 1.80%)
     - 1.88% (11.84 mV); the IR ECO on trial T7 moved the flow's map from 2.14% to 2.12%, not judged by sign-off
     - trial T7f, sign-off ir (``make_signoff``, section 12); ``ir_eco``, section 8
   * - Slice power
     -
     - 30.2 mW
     - slice trial r4, sign-off power
   * - Top power with the four slices, workload
     -
     - 166.4 mW (macros 148.3 mW)
     - ``make signoff`` of eda152b (``make_signoff``, section 5)

The two levels' drops add to 1.34% on VDD against the 2.4%, from two
different trials. The last clean ``make signoff`` read 0.39% in the slice
and 1.99% on VDD and 1.91% on VSS at the top (run ``make_signoff``,
section 5).

5 Resets
========

Each clock domain has its own active-low reset. Both assert asynchronously
and are released inside the block through a two-stage synchronizer of
DFFASRHQNx1 flip-flops, which stay out of the scan chains. All other
flip-flops reset synchronously from the synchronizer's output. The clocks
must run during reset. The following table lists the resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Reset
     - Clock
     - Synchronizers
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset`` in the spine, then ``u_reset_sync`` in each slice
       on the core synchronizer's output
     - 24 cycles of ``clk`` and 4 cycles of ``reg_clk``, whichever is longer
   * - ``reg_rst_n``
     - ``reg_clk``
     - ``u_reg_reset`` in the spine
     - 4 cycles of ``reg_clk`` and 4 cycles of ``clk``, whichever is longer

The minimum lengths follow from the stages that each reset must clear. In
the core these are the two synchronizers (2 cycles each) and the link
registers and longest pipeline to a port (6 cycles), 10 cycles in all. The
24 cycles leave room for the memory system, which is reset by the same
signal. Each domain's reset state reaches the other through a two-stage
synchronizer of the register handshake, for which 4 cycles of the other
clock are allowed.

While ``rst_n`` is low, ``vinN_ready``, ``cap_valid``, ``mem_req_valid`` and
``mem_rsp_ready`` are low from the falling edge of ``rst_n`` without waiting
for a clock, and a register access completes with ``cfg_err``. After
``rst_n`` rises the ports become ready within 8 cycles. A reset of
``reg_rst_n`` alone drops ``cfg_ack`` at once and clears the register front
end, while the core carries on. Both resets must be held high while the
chains shift.

6 Scan
======

Every flip-flop is scanned except those of the reset synchronizers (four in
the top, two in each slice). The flip-flops are swapped for scan
flip-flops at the floorplan, and the chains are stitched after global
placement, each chain on one clock. The following table lists the chains.

.. list-table::
   :header-rows: 1
   :widths: 26 34 16 24

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
     - Count
   * - [8k+7:8k]
     - Slice k, k = 0 to 3
     - ``clk``
     - 8 a slice
   * - [47:32]
     - Top logic
     - ``clk``
     - 16
   * - [48]
     - Register port front end
     - ``reg_clk``
     - 1

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at
10 ns (100 MHz), and every port has 3.0 ns in and out. Clock gates open on
``scan_en``. In functional mode both are held at 0. Note that no logic
reads ``test_mode`` in the present RTL.

The top trial's sign-off netlists with those of slice r4 hold 49 chains
with 21,342 flip-flops, the longest of 516, which shifts in 5.16 us. All
were shifted in Verilator and Icarus (``make own-sim-checks``, run
``top_clock_trunk``, section 7). The last clean ``make signoff`` had 21,298
flip-flops and a longest chain of 514 (run ``make_signoff``, section 5).
The kit's scan flip-flop has an inverted output only, so a chain of odd
length returns its input inverted.

7 Memory BIST
=============

BIST runs March C- on all 20 macros in parallel and is reached through the
register port, a four-phase handshake on ``reg_clk``. An access, a BIST
start included, takes up to 12 cycles of ``reg_clk``. The following table
lists the steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Register and result
   * - Start
     - Write 1 to ``BIST``\[0] (address 0x05). The block holds every vertex
       port not ready, lets the links settle for 16 cycles of ``clk`` and
       checks that the core is idle. The access then completes without
       error when BIST has started, or with ``cfg_err`` when it is refused
       (the ports are then released).
   * - Running
     - ``BIST``\[0] and ``STATUS``\[1] (address 0x03) read 1. Every vertex
       port is held not ready and no capture or memory transfer starts.
   * - End
     - ``BIST``\[1] (done) is set, and ``BIST``\[2] (pass) when no macro
       failed. A passing run reads 0x00000006 and ``STATUS``\[1] returns to 0.
       The reorder state is initialized as after a reset, but the head
       tag, the registers and the counters keep their values.
   * - Failing macros
     - ``BIST``\[12 + 4k + b] for bank b of slice k, [28] patch directory,
       [29] spill directory, [30] and [31] refill buffers A and B

A run takes at most 4,096 cycles of ``clk`` from the start request to
``BIST``\[1] (interface specification, section 9). The march of the
256-row macros takes 2,560 cycles, so a run is planned at about 2,580
cycles (design plan, section 8.2). The bench (``test=bist``) polls
``BIST`` and fails a run that is still busy 4,096 cycles after its start.
It does not report the measured length.

8 Hand-off views
================

The views are built by ``make handoff`` from the final database of each
level and written under ``build/handoff/LEVEL/``, where LEVEL is
``sor_top`` or ``sor_slice``. They are generated and not committed. The
following table lists them, with CORNER one of SS, TT and FF, MODE one of
``func`` and ``shift``, and RC the extraction corner.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - File
     - Contents
   * - Layout
     - ``LEVEL.gds``
     - Routed layout
   * - Abstract
     - ``LEVEL.lef``
     - Pins and obstructions
   * - Timing views
     - ``LEVEL_CORNER_MODE.lib``
     - Six Liberty files a level
   * - Netlist
     - ``LEVEL.v``
     - Without supply pins
   * - Netlist with supplies
     - ``LEVEL.pg.v``
     - With VDD and VSS pins
   * - Parasitics
     - ``LEVEL_RC.spef``
     - One file per extraction corner
   * - Constraints
     - ``LEVEL.MODE.sdc``
     - The constraints of each mode
   * - Static drop maps
     - ``LEVEL_ir_VDD.png``, ``LEVEL_ir_VSS.png``
     - Sign-off drop of each rail
   * - Timing reports
     - ``LEVEL_CORNER_MODE.timing.rpt``
     - Worst paths of each corner and mode

The kit has one set of extraction rules, which every timing corner reads.
The fakeram views have a typical corner only, so timing through a macro
carries a 10% derate in place of 5% at every corner, and the SS and FF
views of both levels rest on typical macro timing.

9 Known weaknesses and estimates
================================

The following points are open.

* The design is not signed off. The slice is signed off in every clean
  ``make signoff`` since commit db26720 (the last of commit 98dae31, run
  ``make_signoff``, section 12). The top's best database is a trial, T7f,
  which sign-off failed only on pending rows that nothing failed under and
  on ``record`` (setup +12.7 ps at SS, hold +3.1 ps at FF, LVS and DRC
  clean); no top of the present flow has come from a clean run yet.
* The skew across the hierarchy is 128.6 ps against 100 ps on trial T7,
  between a slice's latest register and the earliest register of a
  packer's gated subtree. The port skew is met (25.9 ps on T7f).
* Refill buffer B's write data paths sit within a few ps of their 50 ps
  hold limit at FF, with the memory clocked about 50 ps after the
  launching registers; the ECO's hold cells met hold on T7f, but the IR
  ECO on T7 left -4.5 ps (run ``ir_eco``, section 8).
* The top's IR ECO routed clean on trial T7 but moved the flow's map only
  from 2.14% to 2.12% on VDD; the hot regions at the spine's centre have
  no free track for a strap, so the 1.80% goal is not expected from it.
* Flat timing of the tenth make signoff misses func setup by 22.3 ps at
  SS on the vin inputs, through the top's HB3xp67 port buffers and the
  slice's input hold cells, and hold by 4.6 ps at FF at refill buffer B
  (run ``make_signoff``, section 12). The vin budgets at the slice pins
  do not leave room for both levels' delay cells.
* The committed clock stage routes the clock on M6 and M7. Its global
  route put the latest spine register at 598.0 ps, over the 595 ps limit,
  and no top with it has been routed (run ``top_clock_trunk``, sections 5
  and 6).
* In both top runs 358 ports met a slice pin with no buffer between. The
  flow now buffers them (1,928 port buffers at global placement against
  887), which has not been placed or routed, so it is not known whether
  the outer channels hold them.
* The slice's mean clock latency is within 1.1 ps of its 250 ps target,
  and its clock gate enables are its worst setup endpoints, since each
  enable net feeds up to 16 gate copies (run ``slice_clock_tree``,
  section 8).
* Every figure that rests on the fakeram views is an estimate, because
  they have a typical corner only. This covers timing through the macros,
  power and the static drop.
* The constraints set no clock-path transition limit, so clock slew is
  judged only by sign-off's 60 ps at TT.
* The scan shift check proves chain order and polarity at zero delay, and
  the reset check covers both resets together only.
* The bench cannot plant a macro fault, so it cannot see whether a
  repeated BIST run marched the top's macros.
* With spill traffic the block sets no bound on the latency from a
  patch's last vertex to its first beat. Without spills the bound is 147
  cycles under bursts of completing patches (interface specification,
  section 5.2).
* A tag used twice while both patches are open is seen only when the
  second completes (interface specification, section 8).

.. ======================================================================
.. signoff_first_pass.rst : first full sign-off runs of both levels
.. ======================================================================

=====================================
Sign-off: first full pass
=====================================

1 Runs
======

Both levels were taken to GDS in this pass and given a full sign-off run,
both modes and all corners:

- Slice: route of run ``slice_route`` (section 7), the ECO stage
  (``flow/sor_slice/eco.tcl``), GDS and views (``make slice-final
  slice-gds slice-views THREADS=8``), then ``signoff run
  signoff/sor_slice.toml -j 8 --record``, on commit 4789740. After the
  configuration changes of section 3 it was run again in full on commit
  ec8faf4 (``-j 6``); the figures below are from that second run.
- Top: route of run ``top_route`` (section 7), ``make top-final top-gds
  SLICE_VIEW_DIR=build/sor_slice/views_clock THREADS=7`` and ``signoff
  run signoff/sor_top.toml -j 7 --record``, on commit 4789740, with the
  routed slice's GDS merged and its routed views (``build/sor_slice/views``)
  for timing.

The verdicts were SIGNOFF OPEN for the slice (23 checks passed; open:
crossings, slack, clocks, electrical) and SIGNOFF FAIL for the top (8
passed; the other failures were pending rows that nothing failed under
any more, which were then taken out).

2 Slice ECO
===========

On the extracted routed slice, setup was -69.8 ps and hold -0.4 ps at SS.
The ECO stage split three slow clock leaves, repaired hold (10
endpoints) and setup (183 endpoints) to +4.0 ps on those parasitics, and
routed 363 touched nets again. That detailed route went through the
whole slice: 3,562 violations after its first iteration (18.7 minutes),
then 507, 248, 52, 18, 18 and none after the seventh, in 61 minutes. The
final slice, extracted again, had setup -48.2 ps (TNS -486.9 ps) and hold
+0.7 ps at SS.

3 Changes between the two slice runs
====================================

- The shift-mode SDC bounded rst_n with the functional 943 ps under the
  shift mode's 3 ns output budget, which asked the path from rst_n to
  vin0_ready for -2,057 ps (-2,283.7 ps of slack). The bound is now one
  shift period (10 ns), with its reason in the SDC; ``--only slack``
  then passed every shift-mode item.
- ``test_mode`` is unread in the slice, which has no reset bypass or
  clock mux; it is listed under ``[[allow]]`` with that reason, and
  ``--only structure`` passed.

4 Violations by class
=====================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Class
     - Slice (run of commit ec8faf4)
     - Top (run of commit 4789740)
   * - Setup
     - -48.2 ps at SS, 18 of 7,111 endpoints (answer_tag[7] to
       u_spill.victim_open)
     - -100.2 ps at SS, 973 of 18,455 endpoints (u_directory.done[96] to
       the patch directory's address); output setup -23.2 ps, 4 endpoints
   * - Hold
     - none (+0.7 ps)
     - -70.6 ps at FF, 1,076 endpoints; -68.2 at TT, -70.0 at SS, both
       modes (mem_rsp_data to response_data)
   * - Clock tree
     - port skew 58.1 ps against 47.2 ps (4 of 994 port registers);
       clock-pin slew 82.1 ps at TT against 60 (7 pins)
     - clock-pin slew 102.5 ps at TT (55 of 8,270 pins)
   * - Electrical
     - 58 pins over the 0.32 ns slew limit at SS (worst 0.371 ns)
     - 57 pins over the slew limit (worst 0.383 ns); 110 ports meet logic
       without a buffer
   * - Crossings
     - rst_n reaches 10 clock-gate enables (vertex ports' ready cut)
     - 805 crossings unlisted: the [[crossing]] entries named the RTL's
       registers, which synthesis names after the wires between the
       register front and file; with the netlist's names ``--only
       crossings`` passed
   * - Routing rules
     - none
     - 441 (203 M4, 105 M3 and 104 M5 shorts, 29 spacing), all at the
       slices' pin edges
   * - DRC deck
     - none (38 of 187 windows)
     - 17 (16 M5.AUX.3 at the east slices' vertex-port edge, 1 M3.S.6),
       198 of 989 windows
   * - LVS
     - clean
     - 17 shorts between top nets through the slices' edge wiring
   * - Macros
     - clean
     - the slice abstract that the top was routed with (clock stage)
       differs from the routed one in 12 obstruction layers
   * - IR drop
     - 0.28% VDD, 0.30% VSS (share 0.4%), met
     - 1.94% VDD, 1.86% VSS (share 2.0%), met

The slice passed drc, lvs, routing, antenna, grid, power (31.15 mW),
gate-level simulation, equivalence and every RTL check. The top passed
gate-level simulation, equivalence, power (162.3 mW) and IR drop.

5 Cause of the top's edge faults
================================

Routing, LVS, DRC and macros at the top share one cause: the top was
routed against a run-time copy of the slice's abstract whose M3 to M5
obstructions stopped 0.5 um inside the slice's edges (section 6 of run
``top_route``), on the clock stage's abstract. Top wires and vias that
reach the slice pins went into that band, where the routed slice has its
own wires. The changes for the next top route (commits 97a17cb to
881f620):

- the slice's abstract covers M3 and M5 to the edges, and M4 to the
  pins' depth and spacing (0.108 um on the west edge, 0.120 um on the
  east), so that the top reaches each pin only on M4 (pin access on the
  new floorplan found every slice pin; cut around each pin alone, it
  found no access for the south slices' ``clk``);
- the top is routed with that abstract itself, and placed and clocked
  on the routed slice's views (mean tree 267.3 ps at SS against 255.6 at
  the clock stage);
- a buffer on every signal port that meets logic, inserted before global
  placement (inserted after it, beside their ports, the memory ports'
  buffers overflowed global routing under the south refill buffer: 41
  overflows at x 226, y 1 to 6).

6 Open
======

The top route with these changes stopped at global routing with 167
overflows beside the south refill buffer (run ``top_route``, section 8). Every failing item is in ``signoff/pending`` with its
figure.

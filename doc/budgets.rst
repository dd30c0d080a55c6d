.. ======================================================================
.. budgets.rst : port budgets of sor_slice
.. ======================================================================

=====================================
Sakai-SOR slice port budgets
=====================================

1 Basis
=======

The slice (``sor_slice``) is timed alone with input and output delays that
stand for the top around it. Every delay counts from the mean clock arrival
at the slice's own registers, as the top's budgets count from the mean
arrival at the top's registers. The top's spine leaves are balanced to the
latency of the slice's timing view, so both references fall on the same
edge, and a delay can pass from one level to the other unchanged.

Each port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF, as at the top.
The clock uncertainty of 28 ps for setup is applied at both levels, so one
core period leaves 915 ps for a path.

2 Functional mode
=================

2.1 Vertex ports
----------------

The vertex pins (``vin0_*``, ``vin1_*``) are placed on the slice's outer
edge. At the top they connect straight to the ``vinN`` ports across the outer
channel, through the buffer that the top places at each port. The
following table derives their budget.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Input (ps)
     - Output (ps)
   * - Top budget of the ``vinN`` ports
     - 470
     - 470
   * - Port buffer and outer channel wire at the top
     - 30
     - 30
   * - Slice budget
     - 500
     - 500
   * - Left to the slice's own path (915 ps less the budget)
     - 415
     - 415

The slice's own path is a pin-to-register path into the skid buffer, and a
register through the reset gate out to ``vinN_ready``.

2.2 Links to the top
--------------------

Every link (``drain_*``, ``spill_*``, ``evt_*``, ``cmd_*``, ``head_tag``,
``low_water``, ``quiesce``, ``bist_*``, ``slice_idle``, ``err_*``) is
registered on both sides, so a link path runs from a register in one level
to a register in the other within one period. The top's part is the
longest, because the spine registers of a link can sit at the far end of
the spine. The following table shares the period between the levels.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Top (ps)
     - Slice (ps)
   * - Clock to output or setup of the link register
     - 85
     - 85
   * - Route between the slice's inner edge and the register, buffered, at
       about 1 ps/um at SS (top: up to 260 um along the spine; slice: up
       to 35 um across the drain zone)
     - 260
     - 35
   * - Need
     - 345
     - 120
   * - Share of the 915 ps
     - 540
     - 375
   * - Margin
     - 195
     - 255

The slice therefore has an input delay of 540 ps on each link input and an
output delay of 540 ps on each link output. The top's part includes the
setup time of its receiving register.

2.3 Reset and test ports
------------------------

``rst_n`` comes from the top's reset synchronizer. It asserts the slice's
own two-stage reset synchronizer asynchronously, and that synchronizer's
output drives the synchronous clears. Its input delay of 0 ps only names the
clock that registers it. Its paths are bounded to one core period (943 ps)
without a hold check. ``test_mode`` and ``scan_en`` are held at 0
by case analysis. The scan ports have 30% of the period (283 ps), as in
shift mode.

3 Shift mode
============

Every port, vertex, link and scan alike, has 30% of the 10 ns shift
period (3000 ps) in and out. ``test_mode`` and ``scan_en`` are held at 1.
``rst_n`` is bounded to one shift period (10 ns) without a hold check.

4 Summary
=========

The following table lists the slice's port delays as the constraints state
them. Minimum delays are 0 ps throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Mode
     - Input (ps)
     - Output (ps)
   * - ``vin0_*``, ``vin1_*``
     - func
     - 500
     - 500
   * - Links
     - func
     - 540
     - 540
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 283
     - 283
   * - Every port but ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - shift
     - 3000
     - 3000
   * - ``rst_n``
     - func
     - bounded to 943 ps
     -
   * - ``rst_n``
     - shift
     - bounded to 10,000 ps
     -

.. ======================================================================
.. top_clock_balance.rst : top clock tree matched to the slices' tree
.. ======================================================================

=====================================
Top run: slices against the spine
=====================================

1 Run
=====

The top was placed again and its clock stage run four times on the
slice's clock-stage views (``make slice-clock-views``, written from the
slice's clock stage of this pass, one corner a session), with
``make build/sor_top/clock.odb SLICE_VIEW_DIR=build/sor_slice/views_clock
THREADS=6``. The views give the slice's own tree a mean of 255.6 ps at SS
from its ``clk`` pin (``sor_slice_SS.latency``, 211.7 at TT, 189.8 at FF).
A slice's registers sit that long behind its pin, so the pins must arrive
255.6 ps before the mean of the spine's registers.

Figures are the clock stage's own (placement parasitics, SS, both
corners loaded), from ``build/sor_top/reports/clock.arrivals.rpt`` and
the stage log.

2 Attempts
==========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Slice pins (ps)
     - Spine mean, min to max (ps)
     - Pins after target (ps)
   * - Branch buffer at the trunk's first branch, no delay (as landed
       before)
     - 302 to 304
     - 461.1, 435 to 512
     - +97.7
   * - Branch from the trunk's first branch without its own buffer, trunk
       end upsized, spine delayed
     - 331
     - 591.5 after four delays
     - -5.2, spine above the insertion limit
   * - Port buffer; branch from the port buffer's output along the gap
       with two repeaters, spine delayed
     - 395
     - 540.4 after five delays
     - +109.8, stopped by the 560 ps guard
   * - Port buffer; branch buffer where the first trunk buffer's wire
       reaches the spine; spine delayed; column delays chained
     - 294 to 296
     - 547.1, 522 to 570
     - +3.4

The last is the committed tree. The branch needs about 160 ps from
the trunk's first buffer to the pins (branch buffer, column, leaf and
their wires), while the builder's tree under the same buffer took 318 ps
to the spine's mean. So the spine starts behind five delay buffers
(``clkdly_spine_*``), which moved its mean from 454.4 to 547.1 ps. The
loop stops delaying the spine once its latest register passes 560 ps,
since the specification allows 595 ps from the port to any register.

Two faults turned up in the first tree. The loop that matches the two
columns hung each new delay buffer on the branch net and left the
previous one driving nothing (six hung on the branch net in the third
attempt); the delays now chain. A memory was hung on a buffer
high in the tree, 125 ps before the registers' mean, because a buffer
counted as a leaf when any of its loads was a clock pin; only buffers
whose loads are all clock pins count now.

3 Result
========

::

    clk      arrival_mean_ps  547.1
    clk      spread_ps        47.5
    u_slice0 clk_arrival_ps   295.5     (u_slice1 295.6, u_slice2 294.1, u_slice3 294.2)
    slices   pin_match_ps     1.5
    setup_wns_ps  -81.1
    hold_wns_ps   -54.4
    hold_tns_ps   -13486.4

Hold repair inserted 3,666 buffers and stopped at its cap of a tenth of
the cells (RSZ-0060) with 3,839 endpoints found; the leftovers are the
memory response inputs (``mem_rsp_data`` to ``response_data``, about
-54 ps), whose input delay counts from the mean arrival while their
registers clock later. The worst setup path runs from ``mem_req_ready``
(input delay 425 ps) to the enable of the memory port's clock gate,
which clocks 185 ps before the registers' mean. The route stage was
started on this database without further repair.

4 Static drop after the tree
============================

The top's drop was run again on this clock stage (``STAGE=clock
SLICE_VIEW_DIR=build/sor_slice/views_clock openroad -threads 4 -exit
flow/sor_top/ir.tcl``), with the bumps, activity and macro figures of run
``top_ir_placed``. It is a vectorless estimate.

::

    total drawn        155.56 mW  (cells 59.8 mW, of which the clock network 26.1 mW)
    VDD                12.97 mV   2.06 %
    VSS                11.8 mV    1.88 %

The top's share is 2.0%, so VDD misses by 0.06 points; the tree on the
placed slice views had read 7.12%. The worst VDD nodes are the root
buffers of the spill packers' gated clock trees, clustered at about
(217, 57.5) um in the spine. The map (``runs/top_ir_clock.png``, drawn by
``scripts/ir_png.py`` from ``build/sor_top/reports/ir_clock.VDD.csv``)
shows each pin's drop from blue (none) to red (12.97 mV); grey is
without a cell pin (the slices and the memories).

.. image:: top_ir_clock.png

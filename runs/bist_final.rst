.. ======================================================================
.. bist_final.rst : BIST march counted at every macro of the netlists
.. ======================================================================

=====================================
Simulation run: BIST on the netlists
=====================================

1 Check
=======

Sign-off runs the bench's ``test=bist`` on the final netlist, and the run
passes when ``BIST`` reads done and pass after every start. That reading
says only that no compare failed. A macro that the controller never
reaches, or reaches in part, compares nothing and so cannot fail, and the
bench cannot plant a fault in a macro to tell the two apart.

``make check-bist-final`` runs the same bench run on the netlists of both
levels in Verilator, with two monitors bound in from
``checks/sim/bist_watch.sv``. The bench and the macro models are used as
they stand. The first monitor is bound into the bench and opens a window
when a write of 1 to ``BIST``[0] is requested. The window closes when the
start is refused or when a read of ``BIST`` shows done, and the value read
is recorded. The second is bound into every macro model
(``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_128x64``,
``fakeram7_64x256``) and records, row by row, the operations at the
model's pins while a window is open.

The expectation follows from the March C- of the interface specification,
section 9, and the plan, section 8.2. Every row gets w0, r0 w1, r1 w0, r0
w1, r1 w0 and r0, so a row is counted as marched when its writes of solid
data are exactly 0, 1, 0, 1, 0 and each of them is followed by a read
before the next. This is 10 operations a row, or 2,560 for a bank. The
writes of elements 1 and 2 must ascend through the rows one by one and
those of elements 3 and 4 descend. The check passes when the bench passes,
every run that ended with done left every row of all 20 macros marched,
and ``BIST`` read 0x00000006 after each of them.

The check is then repeated with the bank model patched by
``tests/faults/bank_stuck_bit.patch`` (bit 5 of every bank stuck at 0).
It then requires the bench to fail on the ``BIST`` register, that
register to read 0x0FFFF002 (done, not pass, bits 12 to 27 set for the 16
banks and bits 28 to 31 clear), and every macro to be marched in that run
as before. ``make check-bist-rtl`` runs both on the RTL.

2 Runs
======

The following table lists the runs. They used the check as it stands in
commit c4f6767 (``make bad-bist-order`` came later, with no change to the
check itself), in Verilator 5.046 with zero delay, the cell models from
the kit's SS Liberty and the ICG model of the scan shift check, two build
jobs and one simulation thread. The RTL build times are those of the
first build, which the repeat reused.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 12 12

   * - Run
     - Design
     - Build (s)
     - Simulation (s)
     - Result
   * - Netlists
     - slice trial r4 with the top's routed trial
     - 481.5
     - 10.8
     - PASS
   * - Netlists, stuck bit
     - the same
     - 482.7
     - 0.4
     - PASS
   * - RTL
     - design.json files
     - 169.9
     - 1.9
     - PASS
   * - RTL, stuck bit
     - the same
     - 173.8
     - 0.1
     - PASS

The slice's netlist is the sign-off netlist of trial r4 (run
``slice_clock_tree``, section 8). The top's is the sign-off netlist of its
routed trial on slice r3's views, judged without its ECO (run
``top_clock_trunk``, section 7). ``make check-bist-final`` took 16 min 21 s
in all for both netlist runs (18 min 26 s in its first run, with the
same figures).

On the netlists the bench started BIST 35 times. 29 runs ended with done
(the idle start, the start after patches 0 to 99, and 27 of the 32 raced
starts) and 6 were refused. On the RTL the race went the other way in two
more starts, with 31 runs done and 4 refused.

3 Result
========

The following table gives the figures of each macro. The netlist run's
figures are those of its 29 runs, and the last column is the stuck-bit run
on the netlists. Writes and reads a row are those of the march, read as
above, and were the same in every run. Reads at the pins count every read
of a row inside a window.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 14 14 22

   * - Macro
     - Bit
     - Rows
     - Runs marched
     - Writes, reads a row
     - Reads at the pins a row
     - Stuck bit: fail bit, marched
   * - Slice 0 bank 0
     - 12
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 0 bank 1
     - 13
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 0 bank 2
     - 14
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 0 bank 3
     - 15
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 1 bank 0
     - 16
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 1 bank 1
     - 17
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 1 bank 2
     - 18
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 1 bank 3
     - 19
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 2 bank 0
     - 20
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 2 bank 1
     - 21
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 2 bank 2
     - 22
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 2 bank 3
     - 23
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 3 bank 0
     - 24
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 3 bank 1
     - 25
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 3 bank 2
     - 26
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Slice 3 bank 3
     - 27
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 6
     - set, yes
   * - Patch directory
     - 28
     - 256
     - 29 of 29
     - 5, 5
     - 5 to 7
     - clear, yes
   * - Spill directory
     - 29
     - 128
     - 29 of 29
     - 5, 5
     - 15 to 17
     - clear, yes
   * - Refill buffer A
     - 30
     - 64
     - 29 of 29
     - 5, 5
     - 35 to 37
     - clear, yes
   * - Refill buffer B
     - 31
     - 64
     - 29 of 29
     - 5, 5
     - 35 to 37
     - clear, yes

``BIST`` read 0x00000006 after all 29 runs, and the bench passed. With the
stuck bit the bench ended at its first ``BIST`` read, as expected:

::

    BENCH FAIL BIST register reads 0ffff002 after the run, expected done
    and pass (test bist, seed 10, cycle 2752, 2595.427 ns)

The RTL runs gave the same table, with 31 runs marched of 31.

Three counts outside the march were seen, and the check allows each:

* The top's four macros read far more than five times a row. The top's
  controller sweeps 256 addresses for all four and keeps every macro
  enabled, masking only the write and the compare above a macro's depth.
  Each aliased address reads its row once in elements 0 and 5 and twice
  in elements 1 to 4, so a spill directory row is read 10 more times in a
  run and a refill buffer row 30 more.
* In the first run after reset each top macro is written twice with 0 at
  row 0. The start cycle writes row 0 while the address counter is held,
  because ``march_end`` is still low from reset. Later runs start with it
  high from the run before. The repeated write leaves the march intact.
* In window 5 on the netlists, the second of the raced starts, the patch
  directory and slice 1's bank 0 each took one write of other data after
  the start request and before the march. The start was accepted and the
  bench passed, so no vertex was lost.

4 Bad inputs
============

The check failed on each of the following inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Input
     - Result
   * - ``make bad-bist-restart``
     - RTL in which the top's march counter is cleared by ``clear`` alone,
       not by the start, so every run after the first ends at once
     - The bench passed and ``BIST`` read pass in all 31 runs, but the
       top's four macros were marched in 1 of 31 runs.
   * - ``make bad-bist-order``
     - RTL in which the slices march elements 3 and 4 upwards
     - The bench passed and ``BIST`` read pass in all 31 runs, but every
       bank had 512 writes out of address order in each run.
   * - ``make bad-bist-write``
     - the top's netlist of section 2 with refill buffer B's ``we_in`` tied
       low
     - Refill buffer B was marched in no run (no write, 40 to 41 reads a
       row). ``BIST`` read 0x80000002 and the bench failed on it.

The first two are faults that the bench and the ``BIST`` register cannot
see, and the watch finds them from the pins. The third fails on all three
counts, as the netlist form of a macro that BIST never writes. No bad
input has exercised the rule on the written value alone.

5 Run on trial T6
=================

``make check-bist-final`` ran again on the sign-off netlists of trial T6
(commit c3ea59c, with each spine memory's own copy of the BIST enable,
run ``make_signoff``, section 11): the top routed without its ECO and
the slice of the make signoff of commit 55aa911. Both runs passed. On
the netlists every one of the 20 macros was marched in 29 of 29 runs
and the register read ``00000006``. With the planted stuck bit the bench
read ``0ffff002`` (the 16 banks' fail bits), as expected, and every
macro was still marched:

::

    macro refill buffer A  bit 30  rows 64   marched in 29 of 29 runs  writes 5-5  reads 5-5  pin reads 35-37  repeated writes 1  fail bit set in 0  PASS
    expected BIST register    00000006
    PASS
    bench                     BENCH FAIL BIST register reads 0ffff002 after the run, expected done and pass (test bist, seed 10, cycle 2752, 2595.427 ns)
    expected BIST register    0ffff002
    PASS

6 Run on trial T7f
==================

``make own-sim-checks`` ran on the sign-off netlists of trial T7f (the
top of commit e0c9d91 after its six ECO passes, with memory hold cells
and the port buffer legalized, run ``make_signoff``, section 12) and the
slice of the make signoff of commit bebe387, whose layout is that of the
later runs. This is the first ECO'd top through the check. Every step
passed: the scan shift of all 49 chains (21,346 flip-flops, longest 516)
in Verilator and Icarus, the four-state reset check on the RTL and the
netlists, and the BIST march:

::

    BIST windows              35: 29 done, 6 refused or reset
    bench                     BENCH PASS
    macro refill buffer B  bit 31  rows 64   marched in 29 of 29 runs  writes 5-5  reads 5-5  pin reads 35-37  repeated writes 1  fail bit set in 0  PASS
    macros                    20
    expected BIST register    00000006
    PASS
    planted fault             tests/faults/bank_stuck_bit.patch (modules fakeram_256x128)
    bench                     BENCH FAIL BIST register reads 0ffff002 after the run, expected done and pass (test bist, seed 10, cycle 2752, 2595.427 ns)
    expected BIST register    0ffff002
    PASS

All 20 macros were marched in each of the 29 runs, and with the planted
stuck bit the 16 banks' fail bits were set and every macro still marched.
T7f is a trial; the tenth make signoff's top (section 12 of that record)
did not reach its own checks before this record was written, and no top
IR ECO netlist has been through the check.

7 Not checked
=============

* The top's netlists are trials: without their ECO (section 2 and trial
  T6) and with it (trial T7f). The netlists of a present ``make signoff``
  and of the IR ECOs have not been through the check.
* At the top's shorter macros a march read and a read of an aliased row
  look the same at the pins, so a missing march read there would be hidden
  by the aliased reads. The compare itself is left to ``BIST``.
* The simulation is two-state, with Verilator's default initial values.
  It starts once, not from the random and all-ones starts of sign-off's
  gate simulation, and it has no delays.
* The check runs in ``make own-sim-checks`` and ``make signoff`` only, not
  in ``make ci``, because each netlist build takes about 8 minutes.

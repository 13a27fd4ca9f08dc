Release 1.0: whole sign-off, views and release run
==================================================

Commit 9f56516 was checked out afresh beside the locked limits, with an empty
build, and run in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Flow, whole sign-off, project checks
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (4 jobs)
     - 121 min (flow 6 min)
     - SIGNOFF FAIL: 27 passed, goals and record failed, 5 N/A; clock-check
       failed, the other project checks passed
   * - Views and their checks
     - ``make views``, ``make check-views``
     - 38 s, 39 s
     - pass
   * - Release run
     - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - 63 min
     - SIGNOFF FAIL: 27 passed, goals and record failed, 5 N/A

The flow ran with 8 threads. A layout made with another thread count differs
in detail (r10 used 4), so the figures below belong to this run alone.

Whole sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - lock, size, structure, design, placement, crossings, grid, equiv, rtl,
       electrical, parasitics, slack, corners, lvs, coverage, power, bench,
       macros, ir, exceptions, clocks, constrained, sdc, gatesim, routing,
       mutants, drc
     - pass
   * - frozen, rebuilt, antenna, levels, faults
     - N/A (nothing frozen, no rebuilt view, no antenna rules in the kit, no
       hardened block, no fault listed)
   * - goals
     - fail: die area 124,412 um2 against at most 121,380
   * - record
     - fail: the pending row for the record had nothing under it

Both failures were pending rows that did not match. The die-area goal failed as
expected, since the locked outline is that of LANES = 1 (r09), but its row in
``signoff/pending`` named the figure and not its item (``die_area_um2/max``).
The record check wrote ``runs/signoff.csv`` and passed, so the row that had
stood for the missing record had nothing under it. Both rows are corrected in
the commit that adds ``runs/signoff.csv``, after which the die-area goal is the
one open item of the sign-off, and a whole run would end OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +4.3 / +67.7 / +98.1 ps
   * - Hold slack, func, SS / TT / FF
     - +22.7 / +16.3 / +9.7 ps
   * - Setup slack, shift, SS
     - +427.4 ps
   * - Clock latency and skew (clk, SS)
     - 359.3 ps mean arrival, 61.5 ps skew; port registers within 24.4 ps of
       the mean; clock slew 31.0 ps
   * - Static drop, VDD / VSS
     - 0.80% / 1.06% (at most 3%)
   * - Power at the workload, TT
     - 200.2 mW, 165.1 mW of it in the macros (an estimate: typical views and
       the sign-off's adders)
   * - Cells
     - 101,060 synthesized, 127,860 placed, 26,549 registers
   * - Cell area, utilization
     - 20,668 um2, 60.1% of the core
   * - Wire, vias, router markers, DRC violations
     - 1,574,691 um, 1,475,928 vias, 0, 0
   * - Bench figure
     - 0.991 candidates per lane-cycle
   * - Coverage, mutants
     - lines 99.4%, branches 97.5%; all 93.3%, control 95.0%

The drc check ran the deck on 250 of the die's 1,248 windows, as it does for a
block of this size, and treats the SRAM macros as their LEF pins, since the kit
has no layout for them.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-check, xcheck, vt-check, util-check, bank-report
     - pass (SLVT 14.5% of the cells; bank latency 5 cycles)
   * - check-floorplan, check-route
     - pass (flow slack +3.83 ps setup, +9.81 ps hold; 0 router markers).
       ``make signoff`` stops at the first failing target, so both were run
       afterwards in the same checkout.
   * - clock-check
     - fail: banks 6 and 7 of group 1, in the north-east corner, lead their
       input registers by 32.3 and 30.1 ps at FF against 40 to 60; 38 of 40
       macros are in the window

The layout carries 14,953 hold buffers (11.7% of the placed cells), counted by
name in ``7_eco.def``. ``make clock-check`` gives a register skew of 58.9 ps at
SS and 48.7 ps at FF (extracted, without derates).

Views
-----

The abstract check found 1,154 pins on their edges and layers and both
supplies on M9. The timing model check agreed with the block within 0.8 ps on
setup, hold and clock to output at SS, TT and FF, and each of the six hand-off
constraint files was read with nothing unmatched. The port delays and pins are
given in the integration notes (Pins, Timing at the boundary).

Release run
-----------

The release run read ``runs/signoff.csv`` as written by the whole run in the
same checkout. It gave the same verdicts as the whole run: 27 checks passed,
frozen, rebuilt, antenna, levels and faults were N/A, and goals and record
failed on the two pending rows described above. The record check passed 17 of
its 18 items, so every recorded figure came out within 2% of the whole run, and
its one failing item was the stale pending row. With 8 jobs in place of 4 it
took 63 minutes against 115. A release allows nothing open, so even with the
corrected rows the die-area goal keeps the release from SIGNOFF PASS.

Against the README
------------------

Every figure in the README's table of targets comes from this run and agrees
with it. The verdicts of the whole run and the release run agree check by
check. The differences from the README of the previous release are the ones
the table names as closed: the match stream is now exact for full segments,
LANES is 2, and the ports and scan-chain ends that failed the electrical and
clocks checks pass.

Release 1.1: whole sign-off at the LANES = 2 outline, views and release run
===========================================================================

Commit 8656620 was checked out afresh beside the locked limits, which now hold
the outline of the RTL freeze at LANES = 2 (124,400 to 124,425 um2), with an
empty build, and run in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Flow, whole sign-off, project checks
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
     - 78 min (flow 5.5 min, sign-off 71 min, project checks 2 min)
     - SIGNOFF PASS: 28 passed, 6 N/A; clock-check failed, the other seven
       project checks passed; make exits non-zero for clock-check
   * - Views and their checks
     - ``make views``, ``make check-views``
     - 45 s, 49 s
     - pass
   * - Release run
     - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - 66 min
     - SIGNOFF PASS: 29 passed, 5 N/A

The flow ran with 8 threads, as for release 1.0. The layout flow, constraints and
RTL are those of release 1.0 (commit 9f56516); the commits between change the
locked limits, ``signoff/pending``, documents and the Makefile's check target,
so the layout and every figure of the sign-off came out as in r12.

Whole sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - lock, size, design, structure, bench, placement, coverage, crossings,
       equiv, grid, lvs, electrical, parasitics, corners, slack, rtl, power,
       macros, ir, gatesim, routing, mutants, drc, exceptions, constrained,
       clocks, sdc, goals
     - pass
   * - frozen, rebuilt, antenna, levels, faults
     - N/A (nothing frozen, no rebuilt view, no antenna rules in the kit, no
       hardened block, no fault listed)
   * - record
     - N/A: the run wrote its 15 figures to ``runs/signoff.csv`` and compared
       nothing; the file came out unchanged from r12

Goals passed all five items, the die area of 124,412 um2 among them. The rtl
check is a full proof but for 1,111 of 85,004 compare points (lane totals),
which rest on 20,000 random cycles; gate-level simulation passed all 24 runs;
the drc check ran the deck on 250 of the die's 1,248 windows, with the SRAM
macros taken as their LEF pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +4.3 ps
   * - Hold slack, func, worst corner (FF)
     - +9.7 ps
   * - Power at the workload, TT
     - 200.17 mW (an estimate: typical macro views and the sign-off's adders)
   * - Cells
     - 101,060 synthesized, 26,549 registers
   * - Cell area
     - 20,668 um2
   * - Die
     - 124,412 um2, aspect 1.217
   * - Wire
     - 1,574,691 um
   * - Bench figure
     - 0.991 candidates per lane-cycle

Project checks
--------------

``make signoff`` ran every project check after the sign-off, each even when
one before it failed, and wrote the verdicts to
``build/mancos_tm/checks/verdicts.txt``:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - scan-check, xcheck, vt-check, util-check, bank-report, check-floorplan,
       check-route
     - pass (flow slack +3.83 ps setup, +9.81 ps hold; 0 router markers; bank
       latency 5 cycles)
   * - clock-check
     - fail: banks 6 and 7 of group 1 lead their input registers by 32.3 and
       30.1 ps at FF against 40 to 60; 38 of 40 macros are in the window;
       register skew 58.9 ps at SS, 48.7 ps at FF

.. code-block:: text

   macro clock lead over the mean of its input registers (ps), target 40 to 60 in func mode at FF
   mode  corner macros   lowest  highest   registers' spread around the mean
   func  FF         40     30.1     59.6   -15.3 to 14.5
     u_xbar/g_group[1].u_group/g_bank[6].u_bank/u_macro: lead 32.3, registers -6.4 to 5.0 around their mean, 136 registers
     u_xbar/g_group[1].u_group/g_bank[7].u_bank/u_macro: lead 30.1, registers -6.4 to 5.0 around their mean, 136 registers

The macro clock lead stays open in ``signoff/pending`` (clock_lead). Its hold
passes in the sign-off.

Release run
-----------

The release run read ``runs/signoff.csv`` as written by the whole run in the
same checkout and gave SIGNOFF PASS: the 28 checks of the whole run passed
again, and record passed as well, every figure within its tolerance of the
recorded one; frozen, antenna, rebuilt, levels and faults had nothing to judge.
A release allows nothing open, and the sign-off's own open list had no row
under any of its items.

Against the README
------------------

The README's table of targets names r13 and commit 8656620, and its figures
are those of this run. They equal the figures of release 1.0 (r12), since the
layout is the same.

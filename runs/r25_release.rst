Release 1.3: copied clock gates, macro clock leads, hold margin and port skew
=============================================================================

Release 1.3 is commit 4d77dfb. It carries the flow of release 1.2 with the
changes of r20 and r22: the tree stage copies wide clock gates by region,
delays the input registers of macros whose clocks lead them by too little and
the gates of macros that lead by too much; the ECO round corrects the leads
once more and moves registers on port paths off those delays; and the
global-route and ECO hold repairs keep 12 ps. The project's proof of the layout
has three steps through the synthesized netlist (r19). The RTL is that of the
freeze (r09) and the testbench that of the lock. The first build of this
release, commit c6dd0c8 (r21), was not signed off; r22 and r23 give the fix
and its first whole run.

The commit was checked out afresh beside the locked limits, with an empty
build, and run in this order with 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Flow, whole sign-off, project checks
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
     - 82 min (flow 6 min, sign-off 75 min, project checks 1 min)
     - SIGNOFF PASS: 28 passed, 6 N/A; every project check passed; make
       exits 0
   * - Views and their checks
     - ``make views``, ``make check-views``
     - 38 s, 40 s
     - pass
   * - Release run
     - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - 70 min
     - SIGNOFF PASS: 29 passed, 5 N/A; record compared the figures with
       those of the whole run and passed

The release run's verdicts, as it printed them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  crossings    8 of 8 items passed, 211 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  macros       15 of 15 items passed, 1002 s
   PASS  parasitics   3 of 3 items passed, 1481 s
   PASS  electrical   13 of 13 items passed, 1481 s
   PASS  power        4 of 4 items passed, 1487 s
   PASS  corners      11 of 11 items passed, 1489 s
   PASS  slack        36 of 36 items passed, 1489 s
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  gatesim      24 of 24 items passed, 1939 s
   PASS  routing      6 of 6 items passed, 2842 s
   PASS  mutants      2 of 2 items passed, 3171 s
   PASS  drc          3 of 3 items passed, 3255 s
   PASS  exceptions   3 of 3 items passed, 4219 s
   PASS  constrained  19 of 19 items passed, 4219 s
   PASS  clocks       16 of 16 items passed, 4220 s
   PASS  sdc          23 of 23 items passed, 4220 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mancos_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final database is that of r23 (commit 9444a14, which differs from the
release commit only in ``signoff/pending`` and records): its DEF and netlist
are byte for byte the same.

Against release 1.2
-------------------

Sign-off figures are from the whole run, the rest from the project's checks on
the final database (register skew and leads from ``make clock-check``, hold
cells counted by name).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r17)
     - Release 1.3 (r25)
     - Target of this release
   * - make signoff
     - SIGNOFF PASS; clock-check fails, exit non-zero
     - SIGNOFF PASS and every project check passes, exit 0
     - SIGNOFF PASS and every project check passes: met
   * - Macro clock leads at FF in 40 to 60 ps
     - 38 of 40 (32.2 and 29.8 ps)
     - 40 of 40 (43.5 to 58.2 ps)
     - 40 of 40: met, clock_lead row removed
   * - Project proof of the netlist that the sign-off judges
     - proven, without copies
     - proven in three steps, 800 copied gates, in make ci and make signoff
     - proven with copies: met
   * - Register skew at SS / FF
     - 63.0 / 51.9 ps
     - 128.0 / 86.1 ps
     - at most 40 ps at SS: missed
   * - Hold at SS / TT / FF at sign-off
     - +7.7 / +4.2 / +2.0 ps
     - +23.1 / +16.3 / +8.2 ps
     - at least +6 ps at SS and FF: met
   * - Hold cells in the final database
     - 5,406
     - 4,417
     - at most 5,406: met
   * - Setup at SS (func); shift mode
     - +10.8 ps; +422 ps
     - +5.6 ps; +427 ps
     - at least 0: met
   * - Port skew of clk (sign-off, worst corner)
     - 20.6 ps
     - 24.6 ps (SS)
     - at most 35.45 ps (the specification's 5%): met
   * - Power at the workload, TT
     - 199.28 mW (165.08 in the macros)
     - 202.66 mW (165.08 in the macros)
     - at most 200.28 mW: missed by 2.38 mW
   * - Bank latency, worst bank segment
     - 5 cycles, +92.2 ps (bank 20)
     - 5 cycles, +90.9 ps (bank 3)
     - at most 7 cycles: met
   * - Placed cells, clock cells
     - 118,322; 2,911 (320 gates)
     - 119,227; 4,331 (1,120 gates)
     - 
   * - Cell area, utilization with taps
     - 19,929 um2, 59.5%
     - 20,220 um2, 59.4%
     - 
   * - SLVT share of cells
     - 17.2%
     - 19.1%
     - at most 25%
   * - Static drop VDD / VSS
     - 0.87% / 1.04%
     - 1.56% / 1.08%
     - at most 3%
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS: met, in the whole run and the release run

Missed targets
--------------

* Register skew, 128.0 ps at SS against at most 40 (r20 gives the cause and
  the attempts; with r11 and r15 that is three, and it stays missed).
* Power at the workload, 202.66 mW against at most 200.28: the clock network
  of the copies and the lead delays draws 3.8 mW more. r24 reads where it
  goes (2.9 mW in clock buffers, 0.9 mW in the 800 more gates) and tried two
  changes: sizing the copies' subtree roots to their loads, which the layout
  tool put at about 1.1 mW less for 212 more hold cells, and with it copies
  into regions of 90 um, about 1.8 mW less but 5,487 hold cells and a port
  register 42.3 ps after the port mean. Neither was kept; two attempts of
  three.

Project checks
--------------

All nine pass: equiv (three steps, 27 s, 5 s and 2 s), scan-check, xcheck,
vt-check (SLVT 19.1%), util-check, clock-check, bank-report (5 cycles, worst
bank 3 at +90.9 ps), check-floorplan and check-route (flow slack +2.88 ps
setup, +7.71 ps hold, 0 router markers).

.. code-block:: text

   macro clock lead over the mean of its input registers (ps), target 40 to 60 in func mode at FF
   mode  corner macros   lowest  highest   registers' spread around the mean
   func  FF         40     43.5     58.2   -43.3 to 38.6

Views
-----

The views and their checks passed: the timing models agreed with the block
within 0.7 ps at SS, TT and FF, and each of the six hand-off constraint files
was read with nothing unmatched. The floorplan note, the bank-to-lane report
(``runs/r25_bank_report.txt``), the floorplan report
(``runs/r25_floorplan_report.txt``), the README picture (``runs/r25_units.png``)
and the integration notes come from this run's database.

Record
------

``runs/signoff.csv`` now holds this run's figures, written by
``make signoff SIGNOFF_FLAGS=--record``.

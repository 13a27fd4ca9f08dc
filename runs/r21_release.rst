Release 1.3: copied clock gates, macro clock leads and hold margin
=================================================================

Release 1.3 is commit c6dd0c8. It carries the flow of release 1.2 with the
changes of r20: the tree stage copies wide clock gates by region, delays the
input registers of macros whose clocks lead them by too little and the gates
of macros that lead by too much, the ECO round corrects the leads once more,
and the global-route and ECO hold repairs keep 12 ps. The project's proof of
the layout now has three steps through the synthesized netlist (r19). The RTL
is that of the freeze (r09) and the testbench that of the lock.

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
     - 94 min (flow 8 min, sign-off 84 min, project checks 2 min)
     - SIGNOFF FAIL: 24 passed, 6 N/A; sdc, exceptions, clocks and constrained
       failed when the timing audit ran out of its 60 minutes; every project
       check passed; make exits non-zero
   * - Views and their checks
     - ``make views``, ``make check-views``
     - 35 s, 39 s
     - pass
   * - Release run
     - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - stopped at its start
     - not run, since the whole run had failed on a time-out that it would
       meet again

The final database is that of the r20 run of the same commit with the same
thread count: 4,409 hold cells, and its DEF and netlist byte for byte the same.

Against release 1.2
-------------------

Sign-off figures are from the whole run, the rest from the project's checks on
the final database (register skew and leads from ``make clock-check``, hold
cells counted by name).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r17)
     - Release 1.3 (r21)
     - Target of this release
   * - make signoff
     - SIGNOFF PASS; clock-check fails, exit non-zero
     - SIGNOFF FAIL on the timing audit's time-out; every project check passes
     - SIGNOFF PASS and every project check passes: missed
   * - Macro clock leads at FF in 40 to 60 ps
     - 38 of 40 (32.2 and 29.8 ps)
     - 40 of 40 (43.6 to 58.1 ps)
     - 40 of 40: met, clock_lead row removed
   * - Project proof of the netlist that the sign-off judges
     - proven, without copies
     - proven in three steps, 797 copied gates, in make ci and make signoff
     - proven with copies: met
   * - Register skew at SS / FF
     - 63.0 / 51.9 ps
     - 128.0 / 86.1 ps
     - at most 40 ps at SS: missed
   * - Hold at SS / TT / FF at sign-off
     - +7.7 / +4.2 / +2.0 ps
     - +23.6 / +15.0 / +8.2 ps
     - at least +6 ps at SS and FF: met
   * - Hold cells in the final database
     - 5,406
     - 4,409
     - at most 5,406: met
   * - Setup at SS (func); shift mode
     - +10.8 ps; +422 ps
     - +7.1 ps; +427 ps
     - at least 0: met
   * - Power at the workload, TT
     - 199.28 mW (165.08 in the macros)
     - 202.65 mW (165.08 in the macros)
     - at most 200.28 mW: missed by 2.37 mW
   * - Bank latency, worst bank segment
     - 5 cycles, +92.2 ps (bank 20)
     - 5 cycles, +90.9 ps (bank 3)
     - at most 7 cycles: met
   * - Placed cells, clock cells
     - 118,322; 2,911 (320 gates)
     - 119,216; 4,328 (1,117 gates)
     - 
   * - Cell area, utilization with taps
     - 19,929 um2, 59.5%
     - 20,219 um2, 59.4%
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
     - SIGNOFF FAIL (time-out of the timing audit)
     - SIGNOFF PASS: missed

The copies and the lead delays took the clock cells from 2,911 to 4,328 and
the clock power at the workload from 10.59 to 14.39 mW, while the hold cells
and the power of the other cells fell a little; so the power rose by 3.37 mW
in all. The static drop on VDD rose to 1.56%, its worst point now at a tree
buffer of the north band (clkbuf_3_2__f_clk).

The time-out
------------

The sign-off's timing audit of each mode at SS (the run behind sdc,
exceptions, clocks and constrained) had written 60,156 lines of its table,
against 121,529 for release 1.2, when its 60 minutes ran out. Nothing in it
had failed. The layout now has 1,117 clock gates instead of 320 and about
1,400 more tree buffers. ``signoff/mancos_tm.toml`` now sets ``patience = 2``,
which doubles every time-out, and a run of those four checks alone on this
database with that setting was started after the whole run; its result is
given below where it was known when this record was written. A whole run at
the new setting, from a clean checkout, has not been made.

That run of the four checks (``--only sdc,exceptions,clocks,constrained``)
finished its audit in 69 minutes. sdc, exceptions and constrained passed, and
clocks failed on one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 4148 s
           fail port_skew/func/SS/clk: 0.040763 ns (at most 0.03545), u_binning/its_write_index[2]$_DFF_P_/CLK at 0.401, mean 0.3602; 3 of 1299 port registers over

The registers over the bound are among those that the tree stage delays so
that the ITS stores lead them by 40 ps at FF. The miss stands in
``signoff/pending`` as mancos_tm:clocks.

Missed targets
--------------

* Whole sign-off and the sign-off rule: the timing audit did not finish in
  the whole run, and with doubled time-outs the clocks check fails on the port
  skew of 3 registers delayed for the ITS store leads (40.8 against 35.45 ps),
  so the block is not signed off, although every other check of the sign-off
  and every project check passed.
* Register skew, 128.0 ps at SS against at most 40 (r20 gives the cause and
  the attempts).
* Power at the workload, 202.65 mW against at most 200.28: the clock network
  of the copies and the lead delays draws 3.8 mW more.

Project checks
--------------

All nine pass: equiv (three steps, 26 s, 6 s and 2 s), scan-check, xcheck,
vt-check (SLVT 19.1%), util-check, clock-check, bank-report (5 cycles, worst
bank 3 at +90.9 ps), check-floorplan and check-route (flow slack +2.88 ps
setup, +8.29 ps hold, 0 router markers).

.. code-block:: text

   macro clock lead over the mean of its input registers (ps), target 40 to 60 in func mode at FF
   mode  corner macros   lowest  highest   registers' spread around the mean
   func  FF         40     43.6     58.1   -34.2 to 38.6

Views
-----

The views and their checks passed: the timing models agreed with the block
within 0.8 ps at SS, TT and FF, and each of the six hand-off constraint files
was read with nothing unmatched. The floorplan note, the bank-to-lane report
(``runs/r21_bank_report.txt``), the floorplan report
(``runs/r21_floorplan_report.txt``), the README picture
(``runs/r21_units.png``) and the integration notes come from the r20 run's
database of the same commit, whose DEF and netlist are byte for byte those of
this run.

Record
------

``runs/signoff.csv`` stays that of release 1.2, because this run's record
lacks the figures of the unfinished audit (timed endpoints, exceptions).

r16: whole sign-off of the port hold changes
============================================

Commit 2c2528f carries the flow changes of r14 and r15 on the floorplan and
tree of release 1.1: the port reference pin is chosen again once wires are in,
hold repair pads only ends under its margin, and the ECO round trims port hold
chains that neither SS nor FF needs. The flipped south row and the region
buffers of r15 are not in it. The commit was checked out afresh beside the
locked limits, with an empty build, and run with 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Flow, whole sign-off, project checks
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
     - 78 min (flow 5.5 min)
     - SIGNOFF PASS: 28 passed, 6 N/A; clock-check failed, the other seven
       project checks passed; make exits non-zero for clock-check
   * - Views and their checks
     - ``make views``, ``make check-views``
     - 39 s, 37 s
     - pass
   * - Release run
     - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - not completed
     - see below

The layout came out the same as the unflipped run of r15, which was made with
the same thread count.

The release run did not complete. The first one had passed every check through
gatesim when the machine that ran it was shut down. A second whole run from a clean
checkout was stopped by the machine's memory limit after its routing check had
passed, because two partial sign-off runs of the next flow change (r17) ran
beside it; the sign-off at 8 jobs needs the machine's memory to itself. It was
not repeated, since release 1.2 is the layout of r17, which has the same
changes and one more. r16 is therefore no release.

Figures
-------

Sign-off figures are from the whole run, the rest from the project's checks on
its final database. ``runs/r17_release.rst`` compares them with releases 1.1
and 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
   * - Hold cells in the final database
     - 8,570 (3,946 behind input ports)
   * - Register skew at SS / FF (``make clock-check``)
     - 60.0 / 49.0 ps
   * - Macro clock leads at FF in 40 to 60 ps
     - 38 of 40 (banks 6 and 7 of group 1, 30.8 and 28.1 ps)
   * - Placed cells, cell area, utilization with taps
     - 121,427; 20,218 um2; 59.7%
   * - Power at the workload, TT
     - 200.43 mW (165.10 in the macros)
   * - Setup at SS, shift mode
     - +7.1 ps, +433 ps
   * - Hold at SS / TT / FF
     - +17.3 / +8.9 / +2.3 ps
   * - Bank latency
     - 5 cycles, worst segment +85.9 ps (bank 3)
   * - Routed wire, vias
     - 1,596,790 um, 1,449,715
   * - SLVT share
     - 16.2%
   * - Static drop VDD / VSS
     - 0.85% / 1.05%

Against release 1.1 (r13) the hold cells fell from 14,953 to 8,570 and the
placed cells from 127,860 to 121,427, with setup at SS from +4.3 to +7.1 ps,
because the ports' chains hold only what SS and FF need and the repairs no
longer pad ends that meet the margin (r14). Hold at FF fell from +9.7 to
+2.3 ps for the same reason. Power rose by 0.26 mW: switching power rose from
13.40 to 13.54 mW with 1.4% more wire, and sequential power from 14.16 to
14.45 mW, while the cells outside the macros and registers drew less.

``runs/r16_bank_report.txt``, ``runs/r16_floorplan_report.txt`` and
``runs/r16_units.png`` come from this database.

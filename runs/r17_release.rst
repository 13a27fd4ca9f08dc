Release 1.2: hold repair with delay cells, whole sign-off and release run
=========================================================================

Release 1.2 is commit abff502. It carries the flow changes of r14 to r16 on
the floorplan and tree of release 1.1 (the port reference pin chosen again once
wires are in, hold repair padding only ends under its margin, the ECO round
trimming port hold chains that neither SS nor FF needs), and one more: the
hold repairs of the tree, global-route and ECO stages may now use the kit's
HB delay cells, which every other repair still leaves alone. The flipped
south row and the clock-tree structures of r15 are not in it. The RTL is that
of the freeze (r09) and the testbench that of the lock.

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
     - 65 min (flow 4 min, sign-off 59 min, project checks 1 min)
     - SIGNOFF PASS: 28 passed, 6 N/A; clock-check failed, the other seven
       project checks passed; make exits non-zero for clock-check
   * - Views and their checks
     - ``make views``, ``make check-views``
     - 43 s, 43 s
     - pass
   * - Release run
     - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - 72 min
     - SIGNOFF PASS: 29 passed, 5 N/A

The final database came out the same as that of the trial run of the change
made before the commit with the same thread count: 5,406 hold cells,
1,592,244 um of wire and 1,463,302 vias in both.

Why delay cells
---------------

The platform's list of cells that no step may use bars every cell with ``xp``
in its name, and with them the four HB cells, which are buffers of one to
four slow stages. Hold repair could then only string plain buffers: the port
path its_tdata[10] carried five of them in series in r12, about 110 ps at SS.
``flow/platform.tcl`` now gives a ``repair_hold`` procedure that lifts the bar
on the HB cells for one hold repair and sets it again after, so setup repair,
slew repair and the port buffers keep to the old list. Each hold repair of the
tree, global-route and ECO stages calls it. With the same margins, the tree
stage placed 3,747 hold cells instead of 6,366 and the ECO round 122 instead
of 104.

Against release 1.1 and r16
---------------------------

Sign-off figures are from the whole run of each, the rest from the project's
checks on the final database (register skew and leads from
``make clock-check``, hold cells counted by name). r16 is the whole run of the
port hold changes alone (commit 2c2528f, ``runs/r16_whole_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - r16
     - Release 1.2 (r17)
     - Target of this release
   * - Hold cells in the final database
     - 14,953
     - 8,570 (3,946 behind input ports)
     - 5,406 (1,879 behind input ports)
     - at most 7,500: met
   * - Register skew at SS / FF
     - 58.9 / 48.7 ps
     - 60.0 / 49.0 ps
     - 63.0 / 51.9 ps
     - at most 40 ps at SS: missed
   * - Macro clock leads at FF in 40 to 60 ps
     - 38 of 40
     - 38 of 40 (30.8 and 28.1 ps)
     - 38 of 40 (banks 6 and 7 of group 1, 32.2 and 29.8 ps)
     - 40 of 40: missed
   * - Placed cells
     - 127,860
     - 121,427
     - 118,322
     - lower: met
   * - Cell area, utilization with taps
     - 20,668 um2, 60.1%
     - 20,218 um2, 59.7%
     - 19,929 um2, 59.5%
     - 
   * - Power at the workload, TT
     - 200.17 mW (165.08 in the macros)
     - 200.43 mW (165.10 in the macros)
     - 199.28 mW (165.08 in the macros)
     - lower: met, 0.89 mW under release 1.1
   * - Setup at SS (func); shift mode
     - +4.3 ps; +427 ps
     - +7.1 ps; +433 ps
     - +10.8 ps; +422 ps
     - at least 0: met
   * - Hold at SS / TT / FF
     - +22.7 ps at SS, +9.7 ps at FF (TT not recorded)
     - +17.3 / +8.9 / +2.3 ps
     - +7.7 / +4.2 / +2.0 ps
     - at least 0: met
   * - Bank latency, worst bank segment
     - 5 cycles, +93.8 ps
     - 5 cycles, +85.9 ps (bank 3)
     - 5 cycles, +92.2 ps (bank 20)
     - at most 7 cycles: met
   * - Routed wire, vias
     - 1,574,691 um, 1,475,928
     - 1,596,790 um, 1,449,715
     - 1,592,244 um, 1,463,302
     - 
   * - SLVT share of cells
     - 14.5%
     - 16.2%
     - 17.2%
     - at most 25%
   * - Static drop VDD / VSS
     - 0.80% / 1.06%
     - 0.85% / 1.05%
     - 0.87% / 1.04%
     - at most 3%
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS: met

The hold cells fell by 37% against r16 and by 64% against release 1.1, and
the placed cells by 2.6% and 7.5%: fewer and slower cells now stand where
chains of buffers stood. Setup at SS reads +10.8 ps against +7.1 in r16; its
worst path moved from its_tvalid to its_tdata[32], whose port chain holds
three HB cells (121 ps at SS). The cells outside
the macros draw 1.13 mW (34.20 against 35.33 mW in r16) less at the workload; the hold cells alone
draw 0.41 mW against 1.48 mW in r16. Hold is thinner at every corner, since
the delay cells meet the same 6 ps repair margin in fewer, coarser steps:
+2.0 ps at FF against +2.3.

Missed targets
--------------

* Register skew, 63.0 ps at SS against at most 40. The tree is that of
  release 1.1; routing around the new hold cells moved it by 3 ps. No tree
  structure of r11 or r15 lowered the skew of this floorplan: copies of wide
  gates by region could not be proven equal to the RTL (each copy's latch may
  power up apart from the original's), and region buffers behind one gate
  raised it from 43.6 to 58.9 ps at FF after the tree. The flipped south row,
  which moves the late gated registers, came out with 74.5 ps at SS (r15).
* Macro clock leads, 38 of 40. Banks 6 and 7 of group 1 in the north-east
  corner stay under 40 ps, as in every attempt (r06, r08, r11, r15). Their
  hold passes in the sign-off. The row in ``signoff/pending`` gives the
  figures.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - scan-check, xcheck, vt-check, util-check, bank-report, check-floorplan,
       check-route
     - pass (flow slack +4.47 ps setup, +6.10 ps hold; 0 router markers;
       SLVT 17.2%; bank latency 5 cycles, worst bank 20 at +92.2 ps)
   * - clock-check
     - fail: banks 6 and 7 of group 1 lead by 32.2 and 29.8 ps at FF

.. code-block:: text

   macro clock lead over the mean of its input registers (ps), target 40 to 60 in func mode at FF
   mode  corner macros   lowest  highest   registers' spread around the mean
   func  FF         40     29.8     57.7   -14.7 to 14.5
     u_xbar/g_group[1].u_group/g_bank[6].u_bank/u_macro: lead 32.2, registers -5.4 to 6.1 around their mean, 136 registers
     u_xbar/g_group[1].u_group/g_bank[7].u_bank/u_macro: lead 29.8, registers -5.4 to 6.1 around their mean, 136 registers

The sign-off's own clock figures read 66.6 ps of clock skew (67.1 in r16) and
20.6 ps of port skew (32.9).

Views
-----

The abstract check found 1,154 pins on their edges and layers. The timing
models agreed with the block within 0.7 ps at SS, TT and FF, and each of the
six hand-off constraint files was read with nothing unmatched. The port
arrivals in the hand-off constraints equal those of the trial run's views. The
floorplan note, the bank-to-lane report (``runs/r17_bank_report.txt``), the
floorplan report (``runs/r17_floorplan_report.txt``), the README picture
(``runs/r17_units.png``) and the integration notes come from the trial run's
database, whose DEF and netlist are byte for byte those of this run.

Release run
-----------

The release run read ``runs/signoff.csv`` as written by the whole run in the
same checkout and gave SIGNOFF PASS: the 28 checks of the whole run passed
again, and record passed as well (17 of 17 items, every figure within its
tolerance of the recorded one); frozen, antenna, rebuilt, levels and faults had
nothing to judge. A release allows nothing open, and the sign-off's own open
list had no row under any of its items. The macro clock lead is a project
check, open in ``signoff/pending``, which the sign-off does not judge.

Against the README
------------------

The README's table of targets names r17 and commit abff502, and its figures
are those of this run.

Clock tree: macro clock leads and split gated branches
======================================================

The LANES = 2 layout of the RTL freeze (commit 5f770db, ``make route eco
eco-gds``) failed ``make clock-check`` on four of the 40 macros:

.. code-block:: text

   g_lane[0].u_sorter/u_store/u_macro: lead 37.7, registers -5.2 to 5.6 around their mean, 137 registers
   u_binning/g_its[0].u_its_store/u_macro: lead 32.1, registers -6.1 to 8.1 around their mean, 135 registers
   u_binning/g_its[1].u_its_store/u_macro: lead 31.8, registers -6.1 to 8.1 around their mean, 135 registers
   u_xbar/g_group[3].u_group/g_bank[3].u_bank/u_macro: lead 39.5, registers -25.2 to 15.2 around their mean, 136 registers

The same layout had 98.7 ps of register skew at FF and 17,191 hold buffers,
13,547 of them between registers.

Macro clock leads
-----------------

ITS stores 0 and 1 stand in the north-west corner, the farthest point from the
clock port at the middle of the south edge. After the tree they led by 25.5
and 25.7 ps, since no tree net within reach of their gates arrives early
enough. Candidate store 0 led by 51.4 ps after the tree and lost 13.7 ps in
routing. Its gate and many others hung through a tap buffer at a far tree net,
with tap wires of up to 190 um, and such a wire moved its lead by up to 11 ps
between the estimate at 4_cts and the routed database. Bank 3 of group 3 was
already short after the tree (42.1 ps), because its input registers sit behind
a late crossbar pair gate.

The attempt made ``flow/cts.tcl`` do two more things after the macro gates are
tuned:

* The clock gates in front of the input registers of every macro more than
  5 ps short of the 50 ps aim get BUFx2 delay buffers on their clock pin
  (``insert_buffer -load_pins``), and all macro gates are tuned again, in up
  to two passes. In the final run this put 4 buffers (43 ps) ahead of each of
  u_binning's ITS read and write gates, one ahead of each of the five gates of
  candidate store 0, and one or two ahead of seven crossbar pair gates.
* A tap wire is taken only up to 100 um. A gate from 60 to 240 um away may
  hang through a relay buffer halfway along the wire, which cut the drift
  from 4_cts to 7_eco to -2.1 to +4.9 ps in the run with split gates.

Late gated branches
-------------------

Grouped by the clock gate in front of each register, the tree at 4_cts (FF,
placement estimate, no derates) had its late tail in a few wide gates:

.. code-block:: text

   GATE u_xbar/g_group[2].u_group/g_pair[2].u_gate_pair/u_icg   126 regs mean +78.6 max +82.4 span  58 x  93
   GATE u_dispatch/u_gate_its/u_icg                            191 regs mean +23.7 max +68.1 span 261 x 154
   GATE u_xbar/g_group[3].u_group/g_pair[1].u_gate_pair/u_icg   126 regs mean +44.1 max +58.5 span  57 x 139
   GATE u_tpc_prop/u_cg_stage3/u_icg                           417 regs mean +16.9 max +29.3 span 203 x 138

The worst one shows the cause. Its gate and most of its registers sit at the
south edge of the centre band (y = 107 um), and a few registers sit at the foot
of the bank channel (y = 20 um). The builder put the first buffer behind the
gate at the foot of the channel and the leaf buffers back at the band, so the
whole branch ran 87 um down the channel and up again, 232 ps at the gate
output and 310 ps at the registers. The builder balances the gate's clock pin
and not the branch behind it.

As a fix, every clock gate with more than 64 registers spread over more than
60 um was copied before the tree, once for each region of its registers (two-
means cuts until each region was at most 60 um across), with each copy placed
amid its region. This split 109 gates into 556. It took the register skew at
FF from 98.7 to 60.5 ps and the hold buffers from 17,191 to 10,396, and
together with the delays and relays it passed ``make clock-check``. The routed
netlist was then not proven equal to the RTL: the proof ended without an answer,
with 17,688 registers that it could not pair with the RTL's (excerpt in
``tools/logs/r11_equiv.txt``).

The netlist of 5f770db and that of the run without copies are both proven
equal (exit 0), so the copies were taken out again, and this second attempt at
the late branches is not kept.

Results
-------

Figures are from the routed ECO database. Insertion, skew and leads are from
``make clock-check`` (extracted, nominal delays). Hold buffers are counted by
the first driver ahead of each chain that is no hold buffer (a port or its
buffer, or a register), and chains that end only on scan inputs count as scan.
Slack is the flow's own, with derates. Cells, cell area and utilization are
from ``make util-check``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5f770db
     - split gates, delays, relays
     - delays, relays
   * - Register insertion at SS, min / mean / max
     - 322.7 / 359.3 / 471.9 ps
     - 348.4 / 378.0 / 439.2 ps
     - 318.3 / 355.7 / 468.7 ps
   * - Register insertion at FF, min / mean / max
     - 194.9 / 218.3 / 293.6 ps
     - 210.7 / 230.5 / 271.2 ps
     - 191.4 / 215.3 / 292.7 ps
   * - Register skew SS / FF
     - 149.2 / 98.7 ps
     - 90.8 / 60.5 ps
     - 150.3 / 101.3 ps
   * - Hold buffers inserted at 4_cts
     - 9,935
     - 6,062
     - 10,940
   * - Hold buffers at 7_eco (input ports, register to register, scan)
     - 17,191 (3,143, 13,547, 501)
     - 10,396 (3,526, 6,439, 431)
     - 18,357 (3,762, 14,071, 524)
   * - Setup WNS, 6_final / 7_eco
     - -4.73 / +0.08 ps
     - -4.23 / +1.25 ps
     - -0.99 / +0.93 ps
   * - Hold WNS, 7_eco
     - +6.78 ps
     - +11.34 ps
     - +6.44 ps
   * - SLVT share
     - 14.7%
     - 16.1%
     - 16.2%
   * - Cells, cell area, utilization
     - 129,388, 20,804 um2, 59.8%
     - 123,719, 20,418 um2, 59.5%
     - 131,331, 20,960 um2, 59.9%
   * - Macro clock leads at FF
     - 31.8 to 57.6 ps, 4 outside
     - 44.5 to 54.7 ps, none outside
     - 39.6 to 58.9 ps, 1 outside
   * - Lead drift from 4_cts to 7_eco
     - -13.7 to +7.3 ps
     - -2.1 to +4.9 ps
     - -9.7 to +5.3 ps
   * - Equivalence with the RTL
     - proven
     - inconclusive
     - proven

In the final run bank 4 of group 2 leads by 39.6 ps:

.. code-block:: text

   u_xbar/g_group[2].u_group/g_bank[4].u_bank/u_macro: lead 39.6, registers -79.3 to 10.3 around their mean, 136 registers

Its input registers are among the late branches above (282 ps at FF), and
that branch moved by 10 ps in routing. The delays and relays cost about 1,000
hold buffers at 4_cts and 1,200 at 7_eco. Sign-off of the run with split
gates gave PASS for slack (36 of 36 items) and FAIL for electrical on
its_tvalid, whose port drives logic with no buffer, as in 5f770db.

What was not checked
--------------------

The clocks group of the sign-off was stopped unfinished, and none of the
sign-off was run on the final layout. The scan shift simulation was not run.
Whether the equivalence checker can be led to pair the registers behind
copied gates, or whether a buffer per region behind a single gate serves the
builder as well as a copy, was not tried.

Not kept
--------

The delays and relays left one macro outside the window, for about 1,200 more
hold buffers, and the whole sign-off of the release (run r12, commit 9f56516)
had started before they were judged, so ``flow/cts.tcl`` stands without them.
With r06 (tuning of taps and driver sizes) and r08 (SLVT tree, moved gates,
relays), this is the third attempt at the macro clock leads, and the row
clock_lead stays in ``signoff/pending`` with the figure of r12.


Port registers off the macro lead delays
========================================

The sign-off's clocks check of release 1.3's first build (r21, commit c6dd0c8)
failed on one item: at SS, 3 of 1,299 registers on port paths of clk arrived
more than 5% of the period (35.45 ps) after the mean arrival of those
registers.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.040763 ns (at most 0.03545), u_binning/its_write_index[2]$_DFF_P_/CLK at 0.401, mean 0.3602; 3 of 1299 port registers over

Cause
-----

The clock paths of the registers, read on r21's final database with its own
extraction at SS (mean of early and late arrival, 5% derates on both):

.. list-table::
   :header-rows: 1

   * - Register
     - After the mean of the port registers
     - Delay stages ahead of its gate
   * - u_binning/its_write_index[2] and [5]
     - 47.4 and 47.3 ps
     - three BUFx2 stages (clock_delay_15, 58, 89) ahead of
       u_binning/u_cg_its_write/u_icg, 17 to 19 ps each
   * - u_xbar/g_group[1].u_group/g_pair[2].data[6]
     - 42.2 ps
     - one BUFx2 stage (clock_delay_26) ahead of the pair's gate

The tree stage puts these stages ahead of the gates of the input registers of
macros whose clocks lead them by too little (r20): the ITS stores and banks 6
and 7 of group 1. These three registers drive a store and also sit on port
paths. The flow's figure is 6.6 ps above the sign-off's for the worst one
(47.4 against 40.8 ps), and the flow's mean of the port registers' arrivals
lies 11 ps under the sign-off's.

Change
------

``flow/clock_leads.tcl`` gains ``release_port_registers``, which the ECO round
calls after it corrects the macro leads. A register on a port path of clk that
arrives more than 24 ps after the port registers' mean at SS moves to the
latest tap that leaves it at most 10 ps after the mean, else to the earliest:
below its gate onto a delay stage's input net, above its gate onto a copy of
the gate hung on that net, named ``<gate>_copy_<n>`` after the original gate
and on its enable and test enable, as the tree stage's copies are. Hold repair
then pads the few store inputs that lose lead. The ECO's log names every move
and the latest port register before and after.

Variants
--------

Both from the same placement, with 8 threads; figures are the flow's after the
ECO round, on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (no move)
     - A: moves in the ECO round
     - B: moves at the tree stage and in the ECO round
   * - Registers moved, gate copies made
     - none
     - 3 in the ECO, 3 copies (u_binning/u_cg_its_write/u_icg copies 12 and
       13, g_group[1] g_pair[2] u_gate_pair/u_icg copy 10)
     - 3 at the tree stage with 2 copies, none left for the ECO
   * - Latest port register after the mean at SS
     - 47.4 ps (its_write_index[2])
     - 30.7 ps (g_lane[0] remaining_q[8], no delay stage ahead; 30.6 in r21,
       which the sign-off passed)
     - 26.7 ps
   * - Setup at SS / hold (flow)
     - +2.88 / +8.29 ps
     - +2.88 / +7.71 ps
     - -0.13 / +8.81 ps
   * - Port ends under 6 ps of setup
     - not read
     - 8
     - 146
   * - Hold cells
     - 4,409
     - 4,417
     - 4,463
   * - Macros outside a lead of 40 to 60 ps
     - 0
     - 0
     - 0

In B the port registers' mean and the register that the constraints take as
the port reference moved (g_lane[0].u_lane/partial_page[95] at 385 ps at SS),
the port hold chains built at the tree and global-route stages then cost more
setup, and one ITS input path ended at -0.13 ps. A is kept: it changes only
the three registers and their copies, and leaves the rest of the layout as in
r21. The tree stage is as it was.

A was then built from a clean checkout of commit 9444a14 with an empty build
(r23, ``make signoff`` with 8 threads, 70 minutes): its flow gave the same
figures as A above, and the sign-off's clocks check read the port skew of clk
at 24.6 ps at SS (an early register, g_lane[0] s5_product[194]), 21.1 ps at TT
and 21.5 ps at FF, against at most 35.45, on 0 of 1,299 port registers. The
clocks check still failed, on its pending item alone: nothing failed under the
row mancos_tm:clocks, which ``signoff/pending`` then dropped. Every other check
of that run passed or had nothing to judge, and all nine project checks
passed.

.. code-block:: text

   pass port_skew/func/SS/clk 0.024608 ns (at most 0.03545), g_lane[0].u_lane/s5_product[194]$_DFF_P_/CLK at 0.3356, mean 0.3602; 0 of 1299 port registers over
   fail pending/* nothing fails under the pending row mancos_tm:clocks: remove the row
   SIGNOFF FAIL mancos_tm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

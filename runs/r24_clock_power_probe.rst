Clock power of the copied gates: a probe
========================================

Release 1.3 misses its power bound: 202.65 mW at the workload against at most
200.28 (release 1.2 plus 1 mW), r21. This record reads where the power went
and tries two changes on the flow of commit 9444a14. Neither was kept for the
release, whose run had already started from that flow.

Where the power went
--------------------

Per-instance power of the sign-off's power check (its ``power/instances.tsv``),
summed by kind, for release 1.2 (r17) and release 1.3's first build (r21); the
macros' access power that the configuration adds (165.08 mW in both) is left
out.

.. list-table::
   :header-rows: 1

   * - Kind
     - r17 instances
     - r17 mW
     - r21 instances
     - r21 mW
   * - Clock buffers (tree, taps, macro drivers, lead delays)
     - 2,591
     - 10.32
     - 3,211
     - 13.25
   * - Clock gates
     - 320
     - 0.27
     - 1,117
     - 1.13
   * - Registers
     - 26,549
     - 14.45
     - 26,549
     - 14.05
   * - Hold delay cells
     - 4,810
     - 0.37
     - 4,121
     - 0.37
   * - Other buffers and logic, fillers and taps
     - 324,754
     - 8.79
     - 315,486
     - 8.76

The clock buffers draw 2.9 mW more and the gates 0.9 mW more. Of the buffers,
the roots of the subtrees that the tree builder hangs behind each clock gate
went from 271 to 704 BUFx16f cells (0.59 to 1.99 mW): the builder gives every
tree, each gate's too, the root buffer named by ``-root_buf``. On r21's final
database, 752 gates drive such a root, and of the BUFx16f roots 75 drive one
or two loads, 198 three or four, 169 five to eight, 148 nine to sixteen and
112 more.

Changes tried
-------------

A: after the tree is built, each BUFx16f root behind a clock gate takes BUFx4
where it drives at most 4 loads and BUFx8 where it drives at most 16. B: A,
and gates copied only into regions up to 90 um across instead of 60. The lead
passes, repairs, routing and ECO round then ran as in the release flow, with
4 threads.

.. list-table::
   :header-rows: 1

   * - Figure (flow, after the ECO round)
     - Release flow (r23)
     - A: roots sized to their loads
     - B: A and regions of 90 um
   * - Gate copies; roots resized
     - 800; 0
     - 800; 590
     - 424; 498
   * - Clock cells (gates)
     - 4,331 (1,120)
     - not counted
     - 3,759 (744)
   * - Register skew at FF at the tree stage
     - 84.3 ps
     - 81.8 ps
     - 63.9 ps
   * - Setup at SS / hold
     - +2.88 / +7.71 ps
     - +0.23 / +11.66 ps
     - +4.22 / +10.84 ps
   * - Hold cells
     - 4,417
     - 4,629
     - 5,487
   * - Port ends under 6 ps of setup
     - 8
     - 90
     - 43
   * - Latest port register after the mean at SS
     - 30.7 ps
     - 31.9 ps
     - 42.3 ps, with no delay stage ahead
   * - Macros outside a lead of 40 to 60 ps
     - 0
     - 0
     - 0
   * - Clock group of report_power at TT, every input toggling at 0.1
     - 26.7 mW
     - 24.6 mW
     - 23.4 mW

The power figures are the layout tool's own, with activity propagated from the
inputs, not the sign-off's workload; they say only that the clock network draws
about 8% (A) and 12% (B) less. Scaled to the sign-off's 14.39 mW of clock
power that is about 1.1 and 1.8 mW, short of the 2.4 mW that the bound needs.
A costs 212 more hold cells and 2.6 ps of setup. B would break two bounds: its
hold cells exceed release 1.2's 5,406, and a TPC input register lies 42.3 ps
after the port mean at SS with no delay stage to take off, over the sign-off's
35.45 ps; it does tighten the tree (63.9 ps of register skew at FF at the tree
stage). Neither was kept, and the sign-off's power check was run on neither.
The gates' own power (0.9 mW) and the leaf buffers' (up from 6.4 to 9.0 mW,
from 1,818 to 2,069 cells) remain the larger shares.

Clock tree: insertion, gated branches and macro clock leads
==========================================================

Run r07 left 7,214 hold buffers in the ECO database, 7% of the cells. Traced
from their drivers, 3,188 sit on input-port paths into the skid-buffer entries
and 3,649 between registers. The port budgets count from the mean clock
arrival, so every input path pays the 5% clock derate on both the reference and
the capturing register, about a tenth of the insertion delay (22 ps at FF).
The register-to-register paths pay the skew between branches.

The register arrivals at FF (7_eco, extracted, no derates) ran from 207 to
263 ps. Grouped by the clock gate in front of each register, the late tail was
a handful of gated branches: the TPC propagator stages 2, 4 and 5 (up to 306
registers each, spread over 200 um of the north band), the staged material
tables in the configuration unit, and the bank-pair gates of the north row,
all 15 to 30 ps after the mean. The tree builder balances the gate's clock pin,
not the branch behind it. The 24 macro clock taps hang on tree nets after the
tree is balanced, and they raised the mean by about 8 ps at placement.

ITS stores 0 and 1 stand in the north-west corner with their clock pins at the
north edge of the bank row. No tree net within the tap buffer's 200 um reach
arrived early enough, so their leads stayed at 31 ps after the tree and 37.6
and 37.9 ps in the final layout.

The attempt changed ``flow/cts.tcl`` as follows:

* The tree is built from SLVT buffers. At placement this took the mean arrival
  from 371 to 320 ps at SS and from 226 to 214 ps at FF.
* After the tree, every clock gate on the ungated tree whose registers arrive
  more than 8 ps off the mean moves to the tree net within 40 um whose latency
  comes nearest. Gates of registers that drive macro inputs stay, since the
  macro leads are tuned against them afterwards.
* A macro gate far from the early tree nets may hang through a tap buffer at
  the net and a relay buffer halfway, which splits the long wire. The tap and
  driver sizes are trimmed in LVT and SLVT.

``flow/eco.tcl`` now reads its own extraction into each corner by name.

The routed result (commit 8eec332 with that change, ``make route eco
eco-gds``) was worse, so the change is not kept and ``flow/cts.tcl`` stands as
in r07:

.. list-table::
   :header-rows: 1

   * - Figure (7_eco, flow extraction)
     - r07 repeated
     - r08 attempt
   * - Register insertion at SS, min / mean / max
     - 350 / 368 / 420 ps
     - 293 / 320 / 369 ps
   * - Register insertion at FF, min / mean / max
     - 207 / 222 / 263 ps
     - 193 / 216 / 250 ps
   * - Register skew SS / FF
     - 70 / 56 ps
     - 76 / 57 ps
   * - Hold buffers (input ports, register to register, scan, other)
     - 7,214 (3,188, 3,649, 372, 5)
     - 8,824 (3,622, 4,843, 348, 11)
   * - Setup WNS, 6_final / 7_eco
     - +9.15 / +8.99 ps
     - -17.04 / +0.15 ps
   * - Hold WNS, 7_eco
     - +6.17 ps
     - +4.42 ps
   * - SLVT share
     - 19.2%
     - 19.5%
   * - Design area, utilization
     - 71,265 um2, 59%
     - 71,347 um2, 60%
   * - Macro clock leads outside 40 to 60 ps at FF
     - ITS stores 0 and 1 (37.6, 37.9)
     - bank 7 of group 1 (32.9), ITS store 1 (63.0), bank 6 of group 1 (60.9)

The SLVT tree took 48 ps off the mean at SS but only 6 ps at FF, where hold
is judged, and moving 18 gates shortened the branches that registers share, so
the derate's uncommon part grew and register-to-register hold buffers rose by
1,200. The relays brought ITS stores 0 and 1 to 43 and 52 ps after the tree,
but the earlier tree left bank 7 of group 1 (the north-east corner) short at
29 ps, and routing moved the leads again.

What was not checked: the gate moves and the SLVT tree alone, each on its own
routed run. The relay for the corner macros is the likeliest part to keep, on
the LVT tree.

Flipped south row and region buffers on the clock tree
======================================================

The south bank row of r12 faced its read pins to the south band, so the group
response registers of groups 2 and 3 sat in the south band and the centre
response and lane input registers spread into the south row's channels. This
run flipped the south row about the x axis (R180 and MX pairs, commit 2c279ac)
and judged it at placement, after the tree and on the routed layout against
the unflipped rows, on the same flow. It was not kept (commit fb2883c).

At placement
------------

Placed databases of the same netlist, bank segments timed by
``make bank-report BANK_ESTIMATE=place`` (SS, estimated wires, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Unflipped (r12)
     - Flipped
   * - Half-perimeter wire after legalization
     - 1,345,966 um
     - 1,304,150 um
   * - Group response registers, groups 2 and 3 (centroid y)
     - 17.6 and 20.9 um, south band
     - 113.4 and 114.4 um, centre band
   * - Centre response registers, lanes 0 and 1 (centroid y)
     - 104.9 and 32.7 um
     - 154.7 and 132.2 um
   * - Lane input registers, lanes 0 and 1 (centroid y)
     - 88.9 and 57.8 um
     - 146.1 and 133.9 um
   * - Least bank segment setup slack
     - +92.3 ps
     - +94.4 ps
   * - Worst of edges 2-3, 3-4 and 4-5
     - +117.2, +144.8, +142.6 ps
     - +137.1, +181.0, +240.3 ps

Every figure at placement improved. The flipped macros needed a strap grid of
their own: their M4 supply stripes lie 0.288 um off the 0.768 um pattern, and
with the first grid 18 macros were cut off from the supply (the grid stage's
connectivity check stopped the run).

After the tree
--------------

The tree did not follow. With the stock tree script the flipped layout had
209.0 to 325.7 ps of register latency at FF after the tree (116.7 ps of
skew, against 43.6 unflipped) and kept hold misses of up to 123 ps that
repair could not mend. The tree builder balances each clock gate's pin and not
the branch behind it, and a wide gate's branch ran out to a far band and back.
In ``u_tpc_prop/u_cg_stage5`` (131 registers over 258 x 128 um) the first
buffer behind the gate stood 86 um north of it, in the north band, and the
registers came 120 ps after the gate.

Two structures were tried against those branches:

* Copies of each wide gate by region, as in r11. The tree was tighter (36.7 ps
  at FF before the macro gates were hung), but the proof of the routed
  netlist ended without an answer, with 13,202 registers that it could not
  pair, as in r11. Each copy holds a latch of its own, and the proof lets the
  netlist power up in any state: a copy whose latch disagrees with the
  original's lets one region take the first edge and not the other, which no
  power-up of the RTL matches. A 16-register case showed the same, and only
  settings that assume a reset or skip the first cycles decided it (and ran
  out of time at full size). Not kept.
* One BUFx12f placed amid each region of a wide gate's registers (341
  buffers behind 108 gates), the gate moved to the middle of its registers,
  and two rounds of skew repair of the register tree. This proved equal with
  the unchanged proof (50 s, exit 0) and passed the sign-off's equiv, rtl and
  structure checks. It took the flipped layout from 116.7 to 51.1 ps at FF,
  but on the unflipped layout it raised the skew from 43.6 to 58.9 ps and left
  four macros outside the lead window, so it helps only the flipped rows.

Routed
------

Both layouts carry the port hold changes of r14. Skew and leads are from
``make clock-check``, slack from the flow's ECO round, hold cells counted by
name in the ECO database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - Unflipped, stock tree
     - Flipped, region buffers
   * - Placed cells
     - 127,860
     - 121,427
     - 122,466
   * - Hold cells (behind input ports)
     - 14,953 (3,970)
     - 8,570 (3,946)
     - 8,582 (4,803)
   * - Hold cells after the tree
     - 8,029
     - 6,491
     - 6,958
   * - Register skew at SS / FF
     - 58.9 / 48.7 ps
     - 60.0 / 49.0 ps
     - 74.5 / 57.5 ps
   * - Macro leads at FF in 40 to 60 ps
     - 38 of 40
     - 38 of 40 (banks 6 and 7 of group 1, 30.8 and 28.1 ps)
     - 39 of 40 (ITS store 3, 62.3 ps)
   * - Flow slack, setup / hold
     - +3.83 / +9.81 ps
     - +6.33 / +6.03 ps
     - +0.94 / +6.14 ps
   * - Routed wire
     - 1,573,642 um
     - 1,596,816 um
     - 1,571,473 um

The flipped layout gains 1.6% of wire and a better read path, but loses
14.5 ps of register skew at SS, about 1,000 cells and 5 ps of setup, and gains
one macro lead, so the flip and the region buffers are not kept. The hold
cells, the target the flip aimed at, came out the same; the fall from 14,953
comes from the port and repair changes of r14 on either floorplan.

Not done
--------

No tree structure reached the specification's aim of 40 ps of register skew
at SS: three attempts (copies by region in r11 and here, region buffers here)
either could not be proven equal to the RTL or did not lower the skew of the
unflipped layout. The flipped row with a tree built for it, for example with
the macro gates and region buffers tuned together, was not tried further.

Port hold chains
================

The release layout r12 carries hold buffers behind 598 input ports (3,970
cells in chains fed by a port or its port buffer, of 14,953 hold cells). Its
worst setup path at SS runs from ``its_tdata[10]`` through five of them
(103 ps) into ``u_its_in/g_entry[0].value[10]`` with +4.3 ps.

What the chains serve
---------------------

Each corner was timed in a session of its own on r12 with the sign-off's
extraction (``scripts/port_hold_report.tcl``). Every chained port needs its
chain at FF, and all but four at SS:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference latency (early)
     - Hold slack with chain, median (least)
     - Without chain, median
   * - SS
     - 331.8 ps
     - +62.0 ps (+46.0)
     - -37.3 ps
   * - FF
     - 201.7 ps
     - +20.9 ps (+14.9)
     - -33.3 ps

``its_tdata[10]`` feeds both ITS entries, and the chain sits ahead of the
split. Entry 0 is clocked before the reference pin at SS, but hold compares
the late capture clock with the early reference clock, and no clock
reconvergence credit is given between a register and the reference pin
(23 ps of common tree at SS). Without the chain, entry 1 misses hold by
41 ps at SS and 32 ps at FF, entry 0 by 36 and 27 ps.

Sessions with both corners loaded gave the same slacks within 1.7 ps, so the
corners do not mix latencies here. The chains are needed, but they keep
10 to 20 ps more than the 6 ps margin at FF, where each cell is about 10 ps,
and each costs about 20 ps of setup at SS. 3,306 of the cells came from the
tree stage, 626 from global route and 11 from the ECO round.

Why they are too long
---------------------

* The SDC takes the register nearest the mean clock arrival as the reference
  pin when it is read, and every stage read it before any wire parasitics
  (global route, ECO) or straight after the tree was built (tree stage). On
  these wires the pin's latency at FF lay under the right one by 8.7 ps
  (tree), 9.8 ps (global route) and 6.2 ps (ECO) on this branch, and the hold
  repair padded every input by that much.
* The hold repair pads ends that already meet the margin. In r12 the ECO
  round found one end under 6 ps and inserted 1,503 hold buffers.
* With both corners loaded, the tree stage's repair of r12's bare inputs
  added 2,809 port cells, against 2,274 with FF alone (FF median +17.3 ps
  against +12.1 ps).

Changes
-------

* ``flow/global_route.tcl`` and ``flow/eco.tcl`` read the SDC again once the
  parasitics are in, and repair hold with ``-hold_missed_only``.
* The ECO round times the port chains at SS and at FF, each in a session of
  its own (``flow/port_hold_corner.tcl``), removes the chain cells whose ends
  keep 8 ps at both corners without them, repairs, and after routing checks
  hold behind every input port at both corners, again one corner a session.
  The check stops the round on a miss.
* The tree stage was first left unchanged. Reading the SDC again there before
  its hold repair took the port hold cells after the tree from 5,601 to 4,693,
  and that re-read, with ``-hold_missed_only``, was then added too.

The check failed, as it should, on r12 with its port chains removed:

.. code-block:: text

   port_hold: FAIL at slow, 1163 port ends under 0 ps, worst -55.30 ps from tpc_tdata[96] to u_tpc_in/g_entry[0].value[96]$_DFF_P_/D
   port_hold: FAIL at fast, 1177 port ends under 0 ps, worst -51.84 ps from tpc_tdata[119] to u_tpc_in/g_entry[1].value[119]$_DFF_P_/D

Results
-------

This branch carries the mirrored south bank row, whose tree had 117 ps of
register skew at FF after the tree stage (43 ps in r12), so it needs more
port hold cells than r12. The figures are from ``make route eco eco-gds``
with 8 threads from an empty build, and setup and hold from the sign-off's
slack check (func mode). The old flow on the same branch was timed by the
flow's own extraction only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - Old flow, this branch
     - New flow, this branch
   * - Port hold cells
     - 3,970
     - 6,553
     - 5,211
   * - Hold cells in all
     - 14,953
     - 22,132
     - 14,224
   * - Setup at SS
     - +4.3 ps
     - -21.1 ps (flow)
     - +7.7 ps
   * - Setup at FF
     - +98.1 ps
     - +94.9 ps (flow)
     - +96.1 ps
   * - Hold at SS
     - +22.7 ps
     - +24.6 ps (flow)
     - +13.6 ps
   * - Hold at FF
     - +9.7 ps
     - +8.6 ps (flow)
     - -1.3 ps (fails)
   * - Worst port path at SS
     - ``its_tdata[10]``, +4.3 ps, 5 hold cells
     - ``its_tvalid``, -21.1 ps (flow), 2 hold cells
     - ``its_tvalid``, +7.7 ps, 3 hold cells

Follow-up
---------

The sign-off's miss at ``tpc_tdata[489]`` below led to one more change: the
trim now removes a chain cell only where every end behind it keeps 16 ps at
both corners (the 6 ps margin, 2 ps for rewired nets and 8 ps for the
sign-off's own timing of port ends). With the tree stage's re-read, on the
unflipped rows and the stock tree (r15), the routed layout carries 3,946 port
hold cells and 8,570 hold cells in all, with flow slack +6.33 ps setup and
+6.03 ps hold. The sign-off's figures for that layout are in the release
record of r16.

Open at the time of this study
------------------------------

* Hold at FF fails the sign-off by 1.3 ps from ``tpc_tdata[489]`` into
  ``u_tpc_in/g_entry[0].value[489]``. The flow's extraction gives that end
  +8.1 ps and the sign-off's about 8 ps less, because the sign-off's
  extraction puts the reference pin later at FF. The trim and the ECO's hold
  repair now leave port ends near the margin, so the ECO must time them on the
  sign-off's parasitics (``ECO_SPEF``) or keep about 10 ps more at ports. The
  layout of the commit before (2d11cbe) passed with +0.6 ps there.
* Hold into the SRAM of crossbar group 2, bank 7, reads +0.0 ps at FF in the
  sign-off, now that ends meeting the margin get no padding.
* The worst port path runs from ``its_tvalid`` into ``u_its_in/count[1]``
  through three hold cells, two of them behind logic, which the trim leaves.

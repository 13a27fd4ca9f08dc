Floorplan
=========

The die is 389.178 x 319.680 um with a core of 387.018 x 317.520 um (aspect
1.219), fixed at RTL freeze for 56% utilization of 16,087 um2 of cells and
52,668 um2 of 40 macros at LANES = 2. After routing and the ECO round the cells
take 59.4% of the core. ``flow/floorplan.tcl`` places every macro by query, and
its log lists each macro's origin and orientation. The positions on this page
come from ``make floorplan-report`` on the final database of run r25
(commit 4d77dfb); ``runs/r25_floorplan_report.txt`` holds an excerpt.

.. image:: ../runs/r25_units.png
   :width: 560
   :alt: Cells of mancos_tm coloured by unit over the two bank rows

Bands
-----

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - South band
     - 1.1 to 21.6
     - ring, clock, reset and scan pins; response registers of groups 2 and 3
   * - South bank row
     - 21.6 to 105.6
     - ITS stores 2 and 3 at the west end, then banks 16 to 31 (groups 2 and 3)
   * - Centre band
     - 105.6 to 203.0
     - ITS inputs and propagator (west), configuration, directories, lanes,
       allocator, dispatcher, sorters, arbiter and candidate stores (east)
   * - North bank row
     - 203.0 to 287.0
     - ITS stores 0 and 1 at the west end, then banks 0 to 15 (groups 0 and 1)
   * - North band
     - 287.0 to 318.6
     - TPC inputs and much of the TPC propagator, bank request registers of
       groups 0 and 1, TPC pins

Banks
-----

Each bank row holds nine facing pairs at a pitch of 42.984 um. In a pair the west
macro is MY and the east one R0, so that both pin edges face a 9.416 um channel
that holds the pair's write-data and request registers and its clock gates.
Back-to-back macros of neighbouring pairs stand two sites (0.128 um) apart.
Slices run in order from west to east, so bank k of group g (slice 8g + k) is
next to its neighbouring slices. Group g's eight banks take the western half of
the north row for g = 0, the eastern half for g = 1, and likewise in the south
row for groups 2 and 3. The two directories stand as a facing pair at x 139.2
and the two candidate stores at x 325.1, both at y 133.9 in the centre band.

A macro's read data pins lie in the lower 37 um of its pin edge and its address
and enables in the top 3 um, and no macro is mirrored about the x axis. In the
north row the read pins therefore face the centre band (y 203 to 240) and the
address pins the north band (y 281 to 284). In the south row the read pins face
the south band (y 22 to 58) and the address pins the centre band (y 100 to 102).

Lanes and crossbar
------------------

No region or fence holds the crossbar registers. The placer puts each group
between the pins it joins, and the table gives where it put them, by the
centroid of each group's cells, and what holds each group there.

.. list-table::
   :header-rows: 1

   * - Registers
     - Centroid (um)
     - Band
     - What holds them there
   * - Edge 0: grant (6 cells), request (45 per lane) and bank pointers
     - 252 to 270, 153 to 157
     - centre
     - The lanes' page walk and the allocator, which they feed and are fed by,
       around (255 to 270, 146 to 161)
   * - Edge 1: bank request at the pins, groups 0 and 1
     - 156 and 279, 275
     - north band
     - The 80 address, chip-enable and write-enable pins of each group at the
       top of the north row (y 283)
   * - Edge 1: bank request at the pins, groups 2 and 3
     - 149 and 295, 107 to 109
     - centre, at its south edge
     - The same pins at the top of the south row (y 102), next to the centre
       band
   * - Edge 3: group response, groups 0 and 1
     - 174 and 252, 177 to 192
     - centre, at its north edge
     - The 1,008 read pins of each group at the bottom of the north row
       (y 221)
   * - Edge 3: group response, groups 2 and 3
     - 176 and 236, 18 to 21
     - south band
     - The 1,008 read pins of each group at the bottom of the south row
       (y 40), which face the south band
   * - Edge 4: centre response
     - lane 0 (172, 105), lane 1 (201, 33)
     - centre and the south row's channels
     - Pulled between the north groups' registers at the centre band's north
       edge and the south groups' in the south band; lane 1's sits lower
       because its own lane input and first stages lie south
   * - Edge 5: lane input
     - lane 0 (163, 89), lane 1 (198, 58)
     - centre and the south row's channels
     - Its edge-4 registers and the lane's first scoring stage

The lanes fill the middle of the centre band between x 75 and 324, and each
reaches into the pin channels of the south row towards the south groups'
response registers. The dispatcher and the allocator sit east of the lanes, the
sorters and arbiter at the east end next to the candidate stores and the match
pins. M5 to M7 over the bank rows carry the crossbar wires.

The read path is therefore not symmetric. Groups 0 and 1 return their data to
the north edge of the centre band, while groups 2 and 3 return theirs to the
south band, so the centre response and lane input registers spread south. The
south row mirrored about the x axis faces its read pins to the centre band as
well. That was built and judged in r15: it brought the response registers into
the centre band and cut the wire by 1.6%, but the clock tree over the moved
registers came out with 14.5 ps more register skew at SS and about 1,000 more
cells, so the rows stay as they are.

Bank-to-lane paths
------------------

``make bank-report`` gives the setup slack at SS, the hold slack at FF and the
routed length of every segment of every bank-to-lane path, and the latency from
every bank to every lane input register. The figures below come from run r25
with the flow's own extraction of the final database; ``runs/r25_bank_report.txt``
holds the latency table and the worst and best paths. Segments from edge 1 to
edge 3 start or end at a macro, whose timing view is typical only, so their
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Latency from every bank to every lane
     - 5 cycles (request, bank, and three read edges), within the bound of 7
   * - Worst bank
     - bank 3 (group 0, bank 3) to both lanes, 90.9 ps on edge 0 to 1
   * - Best bank
     - bank 24 (group 3, bank 0) to both lanes, no segment under 227.8 ps
       but the shared edge 4 to 5
   * - Least hold slack
     - 12.3 ps on edge 3 to 4 (group response to centre response of lane 0),
       a segment that several banks share

Edge 0 to 1 binds every bank. The grant registers sit in the allocator in the
centre band at about (264, 155), and each group's edge-1 registers sit next to
its macros' address pins: above the north row for groups 0 and 1, which are
reached across that row, and at the top of the south row for groups 2 and 3.
For bank 3 the path runs from grant register 4 at (262, 153) to its address
register at (133, 288), above the north row, 265 um away in x and y with 389 um
of wire, and the grant fans out to every bank of the group. Group 3's address registers sit just below the allocator,
and bank 26's path, 53 um in x and y, is the shortest request path.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West, within the centre band
     - 515 ITS stream pins
     - M4, M6
   * - North
     - 515 TPC stream pins
     - M5, M7
   * - East, within the centre band
     - 67 match stream pins
     - M4, M6
   * - South
     - 55 ring, clock, reset and scan pins
     - M5, M7

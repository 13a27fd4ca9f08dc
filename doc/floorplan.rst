Floorplan
=========

The die is 389.178 x 319.680 um with a core of 387.018 x 317.520 um (aspect
1.219), fixed at the first RTL freeze for 56% utilization of 16,087 um2 of
cells and 52,668 um2 of 40 macros at LANES = 2. With the first-order
propagators the synthesized cells take 18,512 um2 (57.9% with the macros), and
after routing and the ECO round the cells and macros take 61.9% of the core.
``flow/floorplan.tcl`` places every macro by query, and its log lists each
macro's origin and orientation. The positions on this page come from
``make floorplan-report`` on the final database of run r32 (commit c324f33);
``runs/r32_floorplan_report.txt`` holds an excerpt.

.. image:: ../runs/r32_units.png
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
     - TPC inputs and the TPC propagator, bank request registers of groups 0
       and 1, TPC pins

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
     - 294 to 310, 133 to 159
     - centre
     - The lanes' page walk and the allocator (296, 158), which they feed and
       are fed by
   * - Edge 1: bank request at the pins, groups 0 and 1
     - 163 and 283, 271 to 277
     - north row's channels, near their top
     - The 80 address, chip-enable and write-enable pins of each group at the
       top of the north row (y 283)
   * - Edge 1: bank request at the pins, groups 2 and 3
     - 164 and 289, 109
     - centre, at its south edge
     - The same pins at the top of the south row (y 102), next to the centre
       band
   * - Edge 3: group response, groups 0 and 1
     - 164 and 251, 170 to 175
     - centre, in its north half
     - The 1,008 read pins of each group at the bottom of the north row
       (y 221)
   * - Edge 3: group response, groups 2 and 3
     - 166 and 240, 14 to 17
     - south band
     - The 1,008 read pins of each group at the bottom of the south row
       (y 40), which face the south band
   * - Edge 4: centre response
     - lane 0 (193, 48), lane 1 (171, 45)
     - the south row's channels
     - Pulled between the north groups' registers in the centre band's north
       half and the south groups' in the south band
   * - Edge 5: lane input
     - lane 0 (186, 75), lane 1 (159, 74)
     - the south row's channels
     - Its edge-4 registers and the lane's first scoring stage

The lanes fill the middle of the centre band (their cells' centroids lie at
x 226 and 164), and each reaches into the pin channels of the south row towards the south groups'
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
every bank to every lane input register. The figures below come from run r32
with the flow's own extraction of the final database; ``runs/r32_bank_report.txt``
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
     - bank 1 (group 0, bank 1) to both lanes, 87.8 ps on edge 0 to 1
   * - Best bank
     - bank 25 (group 3, bank 1) to lane 0, no segment under 211.1 ps but the
       shared edge 4 to 5
   * - Least hold slack
     - 11.8 ps on edge 4 to 5 (centre response to lane input of lane 0), a
       segment that several banks share

Edge 0 to 1 binds every bank. The grant registers sit in the allocator in the
centre band at about (302, 139), and each group's edge-1 registers sit next to
its macros' address pins: at the top of the north row for groups 0 and 1,
which are reached across that row, and at the top of the south row for groups
2 and 3. For bank 1 the path runs from grant register 5 at (309, 140) to its
address register at (152, 294), 310 um away in x and y with 412 um of wire,
and the grant fans out to every bank of the group.

Spare cells
-----------

68 clusters of spare cells let a later fix be made in metal alone. Each
cluster holds one mix of LVT cells, placed in four rows of about 3 um with a
site between cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - NAND2x1
     - 3
     - TIEHIx1
   * - NOR2x1, INVx1
     - 3 each
     - TIELOx1
   * - AOI22x1
     - 2
     - TIELOx1
   * - OAI22x1
     - 2
     - TIEHIx1
   * - AO22x1 (a two-input mux with one of the inverters)
     - 1
     - TIELOx1
   * - XOR2x1, BUFx2, BUFx4
     - 1 each
     - TIELOx1
   * - HB1xp67 (hold delay)
     - 2
     - TIELOx1
   * - SDFHx1 (CLK, D, SE and SI tied)
     - 2
     - TIELOx1
   * - ICGx2 (centre band clusters only; CLK, ENA and SE tied)
     - 1
     - TIELOx1
   * - TIEHIx1, TIELOx1
     - 1 and 3
     - each feeds at most 16 pins

Every output is left open. That is 25 cells a cluster and 26 in the centre
band, 1,730 in all. ``flow/spares.tcl`` places them after global placement,
from the bands, the bank channels, the channel mouths' blockages and the centre
macro pairs that it finds by query. Each cluster goes to the free place on the
site grid nearest its target, clear of taps, halos, the mouths and the centre
macro pairs with two rows of margin. The clusters are FIRM, so placement,
repair, hold insertion and filler insertion go around them. Where a cluster
lies in a channel, the channel's density-limited blockage is cut around it.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Count
     - Centres (um)
   * - North band (``spare_n00`` to ``n09``)
     - 10
     - y 303.2, x 20.4 to 368.7 at a pitch of 38.7
   * - Centre band (``spare_c00`` to ``c29``)
     - 30
     - three rows at y 122.3, 154.2 and 186.0, x as the north band; in the
       middle row c13, c18 and c19 stand at x 135.9, 321.8 and 371.2, beside
       the directory and candidate pairs
   * - South band (``spare_s00`` to ``s09``)
     - 10
     - y 10.8, x as the north band
   * - Bank channels (``spare_b00`` to ``b17``)
     - 18
     - mid-height of each channel, y 244.9 (north row) and 63.5 (south row),
       x 22.5 to 366.4 at the pair pitch of 42.984

A cell in a channel's mouth is at most about 42 um from its channel's cluster,
and a cell of a band at most about 36 um from its nearest cluster.
``make check-floorplan`` measures the reach from every standard cell but taps
and fill and prints the worst one. It also checks that every spare is fixed and
that each cluster lies within 3.5 x 1.08 um. Only the centre band's clusters
hold a clock gate, so a register in the north or south band or in a bank
channel can be up to 151 um from the nearest spare clock gate (the check
prints the worst register, with no limit).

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

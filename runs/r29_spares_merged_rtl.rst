Release 2.0 build: merged RTL and spare cells
=============================================

Release 2.0 takes release 1.4's register into the base RTL and adds spare-cell
clusters to the floorplan. This run built it in the working tree, from commit
e9682f6 (merged RTL, bench, model and cases) with the spare step, the
floorplan check and the port register rule of 9aaf024 and 04dadd3, at 8
threads, and signed it off (``signoff run`` with ``-j 8`` into a folder of its
own). The flow is deterministic at a fixed thread count, and the clean build of
r30 gave the same DEF and netlist.

RTL freeze
----------

The RTL freeze of release 1.3 (0c0221e) is renewed at e9682f6, whose only RTL
change is the released ECO of release 1.4 taken into the base. The counter is
decoded at 0x004D beside its sibling counters, so synthesis builds one read mux
(101,302 standard cells against 101,060 for release 1.3). The ECO's form, which kept the
old read value as a net to keep its patch small, is gone. The bench top differs
from release 1.4's patched file in its case folder alone:

.. code-block:: diff

   @@ -161,7 +161,7 @@
      // Case data
      // The bench runs from the project's root, so it reads the cases of the
      // patched copy there unless +cases= names another folder.
   -  localparam string CASE_ROOT = "build/mancos_tm_eco1/src/tests/cases";
   +  localparam string CASE_ROOT = "tests/cases";

``python3 model/gen_cases.py`` writes ``tests/cases`` byte for byte as merged
from the release 1.4 case patch.

Spare cells
-----------

The spare step found 18 bank channels, 38 channel mouth blockages and two
centre macro pairs, and placed 68 clusters of 25 cells (26 in the centre band),
1,730 cells:

.. code-block:: text

   spares: north band x 1.08 to 388.10, y 288.12 to 318.60
   spares: centre band x 1.08 to 388.10, y 106.68 to 201.96
   spares: south band x 1.08 to 388.10, y 1.08 to 20.52
   spares: 18 bank channels
   spares: 38 channel mouth blockages and 2 centre macro pairs kept clear
   spares: cluster c18 of 26 cells at 321.81 154.17 (target 330.05 154.32)
   spares: 18 channel blockages opened over their clusters
   spares: 68 clusters, 1730 cells: 136 SDFHx1, 68 BUFx4, 204 NOR2x1, 136 HB1xp67, 204 INVx1, 204 TIELOx1, 204 NAND2x1, 68 TIEHIx1, 68 XOR2x1, 136 OAI22x1, 68 AO22x1, 136 AOI22x1, 68 BUFx2, 30 ICGx2

Three faults showed on the way and were fixed:

- The detailed placer stopped on the channel clusters, since it takes a fixed
  cell under a density-limited blockage for a fault (DPL-0033, 450 cells). The
  step now cuts each channel's blockage around its cluster.
- The tie cells and their nets had the same names, so the sign-off's netlist
  reader stopped ("Cannot add cell spare_b00_hi0 because a signal with the same
  name was already created"). The nets are now ``spare_<cluster>_tie_<tie>``.
- The ECO round moved u_its_in/count[1] off its lead delays onto the net above
  its leaf buffer, reckoning 38 ps where it lost 67, and the path from
  its_tvalid then missed setup by 33 ps; 499 repair buffers left -20.9 ps. A
  late port register now moves only if its data inputs keep 5 ps of setup, with
  a direct move reckoned by the latency at the tap. The register stays 32.3 ps
  after the mean in the flow, and the round ends at +5.2 ps of setup and
  +6.4 ps of hold.

Checks
------

``make check-floorplan`` on the final DEF:

.. code-block:: text

   PASS spare clusters: 10 n, 30 c, 10 s, 18 b; expected 10 n, 30 c, 10 s, 18 b; 1730 spare cells
   PASS spare mix: 68 of 68 clusters hold the full LVT mix
   PASS spare tie-offs: every spare input on a tie cell of its cluster, at most 16 pins a tie
   PASS spare places: every spare fixed, every cluster within 3.5 x 1.08 um
   PASS spare outputs: every spare gate and flip-flop output open
   PASS spare reach: 120356 cells, 0 beyond 45 um; worst 36.2 um, rebuffer15869 to cluster c05
   PASS scan coverage: 26606 of 26606 scan flops on chains; 136 spare flip-flops counted apart, 0 of them on a chain

``make check-floorplan-faults`` (each faulty copy must fail its rule):

.. code-block:: text

   == no_middle_row: fails as it must, FAIL spare reach: 120356 cells, 1764 beyond 45 um; worst 51.3 um, clkbuf_leaf_102_clk to cluster c05
   == slvt_spare: fails as it must, FAIL spare mix: 67 of 68 clusters hold the full LVT mix; first fault: spare_n00_nand2x1_0 is NAND2x1_ASAP7_75t_SL
   == moved_spare: fails as it must, FAIL spare places: 1 spares not fixed (first ['spare_c05_nand2x1_0 is PLACED']), 1 clusters spread (first ['cluster c05 spans 22.25 x 1.08 um'])
   == heavy_tie: fails as it must, FAIL spare tie-offs: 0 inputs not tied in their cluster (first []), 1 ties over 16 pins (first ['spare_n00_lo0 feeds 27'])
   == driven_output: fails as it must, FAIL spare outputs: 1 outputs drive a load, first spare_n00_invx1_0/Y

The three-step proof passed with the spares in the final netlist (its log
names no spare and no unpaired register), and scan shift passed through all 16
chains. The
saturation proof and cover passed. Vt mix (SLVT 15.7%), utilization and the
route check passed when run by hand on the build; the other project checks ran
in r30.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  slack        36 of 36 items passed, 960 s
   PASS  power        4 of 4 items passed, 1455 s
   PASS  mutants      2 of 2 items passed, 3058 s
   PASS  drc          3 of 3 items passed, 3352 s
   PASS  clocks       16 of 16 items passed, 3813 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 1.653e+06, recorded as 1.6077e+06 (within 3.22e+04)
   SIGNOFF FAIL mancos_tm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record held release 1.3's figures, and the wire length of the new layout is
2.8% longer, over the record's 2%. Every other check passed. The record is
renewed by r30's ``make signoff`` with ``--record``. The structure check raised
nothing for the spares (tie outputs and open outputs alike), so no allow or
pattern names them.

Setup at SS is +5.0 ps (its_tdata[9] to u_its_in/g_entry[1].value[9]), hold
at FF +5.9 ps (its_tdata[176] to u_its_in/g_entry[1].value[176]), under the
release's target of +6 ps, and hold at SS +14.6 ps. The port skew of clk at
SS is 32.9 ps against 35.45 (u_its_in/count[1], which the port register rule
above leaves late). Power at the workload is 202.95 mW, with 5.57 mW of
leakage.

Hold at FF
----------

Every port end under 9 ps of hold at FF in the flow's per-corner port timing
is an ITS input (30 ports, least its_tdata[172] at 6.8 ps and its_tdata[176]
at 7.1 ps, which the sign-off reads at 5.9). In release 1.4 the least was
9.7 ps. The ECO round's per-corner timing before its repair already read
its_tdata[176] at 7.8 ps, but the hold repair, which runs with both corners in
one session, found only 2 ends under its 12 ps margin and left these. The
ends also keep only 19 to 29 ps of setup at SS, since the u_its_in entry
registers are clocked about 40 ps after the port reference at FF, and a delay
step costs about 2.5 times as much setup at SS as it gains hold at FF. Tried
by hand on this database, stepping the hold cell next to
u_its_in/g_entry[1].value[176] from HB1xp67 to HB2xp67 gained 7.6 ps of hold
at FF and cost 18.8 ps of setup at SS, leaving 2.2 ps, under the repair's
6 ps of setup margin; the step was not kept. The target is missed by 0.1 ps.
An earlier clock on the u_its_in entry registers, which would also bring them
nearer the mean arrival, is left for a later release.

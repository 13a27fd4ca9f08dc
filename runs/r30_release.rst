Release 2.0
===========

Release 2.0 is commit 74d5a89, the next base: release 1.4's register in the
RTL and 68 spare-cell clusters in the floorplan, at release 1.3's outline,
pins, macro places, grid and clocks. This run was made from a clean checkout of
74d5a89 with an empty build, the flow at 8 threads.

Runs and verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: flow
       to the ECO round's GDS
     - DEF and netlist MD5 b8a8ba51955636da279593150edf9cb8 and
       49228a0d4288f5ac68823171979775da, the same as r29's build
     - 6 min
   * - ``make signoff``: the sign-off, with ``--record``
     - SIGNOFF PASS, 28 passed, 6 not applicable (frozen, antenna, rebuilt,
       levels, faults, and record, which it wrote)
     - 71 min
   * - ``make signoff``: project checks
     - all ten pass (equiv, scan-check, xcheck, vt-check, util-check,
       clock-check, bank-report, check-floorplan, check-route, saturation);
       make exited 0
     - 5 min
   * - ``make views``, ``make check-views``
     - pass; models within 0.5 ps of the block
     - 1 min
   * - ``signoff run signoff/mancos_tm.toml --release -j 8``
     - SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt,
       levels, faults); record 17 of 17, goals 5 of 5
     - 63 min

.. code-block:: text

   SIGNOFF PASS mancos_tm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == project checks (build/mancos_tm/checks/verdicts.txt):
      equiv pass
      scan-check pass
      xcheck pass
      vt-check pass
      util-check pass
      clock-check pass
      bank-report pass
      check-floorplan pass
      check-route pass
      saturation pass
   signoff rc=0 81 min
   SIGNOFF PASS mancos_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release run)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r28)
     - Release 2.0 (r30)
   * - Setup at SS (func); shift
     - +6.0 ps; +423.7 ps
     - +5.0 ps (its_tdata[9] to u_its_in/g_entry[1].value[9]); +381.7 ps
   * - Hold at SS / TT / FF
     - +22.4 / +12.4 / +8.6 ps
     - +14.6 / +15.0 / +5.9 ps (FF: its_tdata[176] to
       u_its_in/g_entry[1].value[176])
   * - Port skew of clk at SS / FF
     - 24.3 ps / —
     - 32.9 ps (u_its_in/count[1]) / 18.2 ps
   * - Register skew at SS (clock-check)
     - 126.2 ps
     - 94.5 ps
   * - Macro clock leads at FF
     - 40 of 40, 43.5 to 58.2 ps
     - 40 of 40, 42.6 to 55.8 ps
   * - Bank latency; worst bank segment
     - 5 cycles; bank 3, +91.1 ps
     - 5 cycles; bank 2, +93.5 ps
   * - Power at the workload (TT); clock; leakage
     - 202.70 mW; 14.41 mW; —
     - 202.95 mW; 14.11 mW; 5.57 mW
   * - IR drop VDD / VSS
     - 1.56% / —
     - 0.60% / 0.61%
   * - SLVT share
     - 19.1% (r25)
     - 15.7%
   * - Throughput
     - 0.991
     - 0.991
   * - Mutants (all / control); lines; branches
     - 96.7% / 95%; 99.4%; —
     - 96.7% / 95%; 99.4%; 97.5%
   * - Synthesized standard cells; placed cells; cell area
     - 101,060 and the ECO's 617; 119,783; 20,290 um2
     - 101,302; 122,086; 20,572 um2
   * - Wire length
     - 1.608 m (r25)
     - 1.653 m
   * - Router markers; DRC
     - 0; 0
     - 0; 0
   * - Spare cells; reach from every cell
     - none
     - 1,730 in 68 clusters; 36.2 um at worst (limit 45)

The spares hold 10 clusters in the north band, 30 in the centre band, 10 in the
south band and one in each of the 18 bank channels, each of the full LVT mix;
136 spare flip-flops are counted apart from the 26,606 chain registers and none
is on a chain or on the clock tree. ``runs/r30_spare_map.txt`` holds an excerpt
of the spare-cell map, ``runs/r30_spares.png`` the clusters on the layout,
``runs/r30_floorplan_report.txt`` and ``runs/r30_bank_report.txt`` the
placement of the units and the bank paths. The pictures and the floorplan
report were made from r29's build, whose DEF has the same MD5.

.. image:: r30_spares.png
   :width: 560
   :alt: Spare clusters in red on the release 2.0 layout

What failed or went unchecked
-----------------------------

- Hold at FF at sign-off is +5.9 ps, 0.1 ps under the release's target of
  +6 ps, on an ITS input (r29 gives the cause). Setup at SS is +5.0 ps on
  another register of the same ITS entry.
- The port skew of clk at SS is 32.9 ps against 35.45, up from 24.3, since
  u_its_in/count[1] stays on its lead delay where moving it would break its
  setup.
- ``make ci`` from a clean clone of 74d5a89 with an empty home folder passed in
  21 min on 4 threads (cores 10 to 14), run beside r29's sign-off.
- util-check labels its second row "placed" and prints "no final layout yet,
  so the placed design stands in for it", since it takes only a DEF named
  ``6_*`` for a final layout. It read 7_eco.def, the final layout, and its
  figures are that DEF's. The label is left as it is.
- No metal-only ECO was tried on the spares; the spare-cell map and the reach
  are checked, the routing of a change through a cluster is not.
- The register skew of 94.5 ps remains over the 40 ps that release 1.3 set as a
  target.

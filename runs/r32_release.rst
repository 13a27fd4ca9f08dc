Release 2.1
===========

Release 2.1 is commit c324f33: the first-order snp and q/pT variances, the
binning unit's count of seven propagator stages, the propagator's copy of the
material table, and the flow's fixes of r31, at release 2.0's outline, pins,
macro places, grid, spare clusters and clocks. This run was made from a clean
checkout of c324f33 with an empty build, the flow at 8 threads and the
sign-off with four jobs.

Runs and verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: flow
       to the ECO round's GDS
     - DEF and netlist MD5 9c2b1c11784861bf44cf224e4882e5c0 and
       325b7ef9f5534aed4be9ef5d00fa9170, the same as r31's last build
     - 10 min
   * - ``make signoff``: the sign-off, with ``--record``
     - SIGNOFF PASS, 28 passed, 6 not applicable (frozen, antenna, rebuilt,
       levels, faults, and record, which it wrote)
     - 113 min
   * - ``make signoff``: project checks
     - eight pass (equiv, scan-check, xcheck, vt-check, clock-check,
       bank-report, check-route, saturation); util-check and check-floorplan
       open on utilization, listed in ``tb/pending``; make exited 0
     - 6 min
   * - ``make views``, ``make check-views``
     - pass; models within 0.4 ps of the block
     - 4 min
   * - ``signoff run signoff/mancos_tm.toml --release -j 6``
     - SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt,
       levels, faults); record 17 of 17, goals 5 of 5
     - 79 min

.. code-block:: text

   SIGNOFF PASS mancos_tm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == project checks (/work/rel21/build/mancos_tm/checks/verdicts.txt):
      equiv pass
      scan-check pass
      xcheck pass
      vt-check pass
      util-check open
      clock-check pass
      bank-report pass
      check-floorplan open
      check-route pass
      saturation pass
   signoff rc=0 129 min
   SIGNOFF PASS mancos_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release run)

The whole sign-off of 117,615 synthesized cells ran with four jobs, and the
release run with six.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r30)
     - Release 2.1 (r32)
   * - Setup at SS (func); shift
     - +5.0 ps; +381.7 ps
     - +1.2 ps (its_tvalid to u_its_in/count[0]); +290.0 ps
   * - Hold at SS / TT / FF
     - +14.6 / +15.0 / +5.9 ps
     - +17.4 / +13.4 / +7.2 ps (FF: its_tdata[493] to
       u_its_in/g_entry[1].value[493])
   * - Port skew of clk at SS / FF
     - 32.9 ps / 18.2 ps
     - 30.5 ps (u_tpc_prop/material_table[45]) / 19.2 ps
   * - Register skew at SS (clock-check)
     - 94.5 ps
     - 107.9 ps
   * - Macro clock leads at FF
     - 40 of 40, 42.6 to 55.8 ps
     - 40 of 40, 45.6 to 57.8 ps
   * - Bank latency; worst bank segment
     - 5 cycles; bank 2, +93.5 ps
     - 5 cycles; bank 1, +87.8 ps
   * - Power at the workload (TT); clock; leakage
     - 202.95 mW; 14.11 mW; 5.57 mW
     - 209.28 mW; 16.80 mW; 5.67 mW
   * - IR drop VDD / VSS
     - 0.60% / 0.61%
     - 0.65% / 0.72%
   * - SLVT share
     - 15.7%
     - 18.2%
   * - Throughput
     - 0.991
     - 0.991
   * - Mutants (all / control); lines; branches
     - 96.7% / 95%; 99.4%; 97.5%
     - 96.7% / 95%; 99.5%; 97.5%
   * - Synthesized standard cells; registers; placed cells; cell area
     - 101,302; 26,618; 122,086; 20,572 um2
     - 117,615; 29,666; 139,732; 23,330 um2
   * - Utilization at the floorplan; final
     - 56.0%; 59.7%
     - 57.9%; 61.9% (open, ``tb/pending``)
   * - Wire length
     - 1.653 m
     - 1.876 m
   * - Router markers; DRC
     - 0; 0
     - 0; 0
   * - Spare cells; reach from every cell
     - 1,730 in 68 clusters; 36.2 um at worst (limit 45)
     - 1,730 in 68 clusters; 36.6 um at worst (limit 45)

The spare clusters stand where they stood in release 2.0, and the spare-cell
map's excerpt (``runs/r32_spare_map.txt``) is line for line that of r30. The
pictures, the floorplan and bank reports and the views' figures were made from
r31's last build, whose DEF and netlist have this run's MD5:
``runs/r32_units.png``, ``runs/r32_spares.png``,
``runs/r32_floorplan_report.txt`` and ``runs/r32_bank_report.txt``.

.. image:: r32_spares.png
   :width: 560
   :alt: Spare clusters in red on the release 2.1 layout

What failed or went unchecked
-----------------------------

- Utilization misses its targets, since the outline is locked (floorplan
  57.9% against 56% +- 1, final 61.9% against 56% +- 5), and stands open in
  ``tb/pending``.
- Setup at SS is +1.2 ps at sign-off, 2.1 ps under the flow's own reading of
  +3.3 ps on the same path.
- Power rose by 6.3 mW with the first-order logic, above release 2.0's bound
  of 203.20 mW; release 2.1 sets none.
- ``make ci`` from a clean clone of c324f33 with an empty home folder passed in
  23 min on 8 threads (cores 8 to 14), run beside this sign-off.
- util-check labels the final layout "placed", as in r30.

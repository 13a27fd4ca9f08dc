Release 1.4: ECO round after the review
=======================================

The ECO round of commit 70266bd carries the fixes of the review of r26 (E1 to
E5 in the design review), run on the release 1.3 database at 7 threads. The
same round from a clean clone of 09216ae in the CI run (8 threads) gave the
same figures.

Changes and their effect
------------------------

- New loads of a base gate that gets two new loads or more, or more than six
  loads in all, go behind a buffer of their own (71 nets).
- The new clock gate is clocked from the clock net of the base gate whose name
  ends alike (the scoring-cycle counter's gate), through a BUFx16f like that
  gate's first stage.
- The patch is repaired with 20 ps of setup margin.
- The new flops are shared out over the 15 clk chains, 4 or 5 each, so that the
  chains stay within one stage of each other.
- Changed registers are also looked for on sparse patterns.

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS)
     - r26
     - r27
   * - Read data registers, worst setup
     - +1.4 ps
     - +42.0 ps
   * - New counter, worst setup
     - +8.1 ps
     - +63.0 ps
   * - Snapshot registers, worst setup
     - +4.7 ps
     - +69.4 ps
   * - Patched ends, worst hold
     - not read
     - +19.8 ps
   * - Cells added, removed, moved
     - 449, 61, 0
     - 617, 61, 0
   * - Nets rerouted (ECO round's own count)
     - 801
     - 983

.. code-block:: text

   eco1: 617 cells added, 61 removed, 0 moved, 0 resized, 983 nets rerouted
   worst slack max 1.44
   worst slack min 7.71
   eco1: clock latency at SS of 26412 base registers: 2171 moved by more than 1 ps, the most 13.2 ps at u_dispatch/scoring_cycles[31]$_SDFF_PP0_/CLK

A proof that failed
-------------------

With nets merged on sparse patterns as well, the cone copy chose other base nets
for two of its gates, and the proof's second step (the patched synthesis
against the ECO netlist) ended undecided:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner

Rebuilding the round with each change taken back in turn showed the merges as
the cause (without the isolation buffers, with one chain, and with the old
repair margin it stayed undecided; with the old cone copy it passed). Nets are
now merged on even patterns alone, and sparse patterns serve only to find
changed registers. All three steps then pass (exit 0).

Checks
------

The project checks on the ECO database (make eco1-checks) passed: equiv, scan
shift through every chain with the new flops, four-state reset, Vt mix,
utilization, clock, bank paths, floorplan and scan (balance included), route
check, and the saturation proof. A sign-off run of the ECO configuration with
--only, stopped before its clocks, sdc, constrained, exceptions and goals checks
had ended, passed size, structure, placement, crossings, equiv, frozen, grid,
macros, electrical, parasitics, corners, slack, rtl, power, routing and ir;
its function checks (lock, design, bench, coverage, mutants) passed in a run of
their own. Its timing reports read:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - +6.0 ps
     - +22.4 ps
   * - func TT
     - +65.7 ps
     - +12.4 ps
   * - func FF
     - +89.5 ps
     - +8.6 ps
   * - shift SS
     - +423.7 ps
     - +22.4 ps

The cells' power on the workload, summed over the power check's per-instance
table, rose from 50.658 mW (r25) to 50.701 mW; the macros' share is computed
apart and did not change.

Release 1.4
===========

Release 1.4 is commit 3900d58: the functional ECO that adds
CANDIDATES_UNDER_CUT (0x004D) and ID 0x4D540002 to the routed release 1.3
database. This run was made from a clean checkout of 3900d58 with an empty
build, the flow at 8 threads.

Runs and verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: flow to the release 1.3 GDS, then ``make eco1``
     - release 1.3 DEF and netlist MD5 8e391abfdfe7f1d798d3569f097ee096 and
       ce4800e6fe0655983e6c2945c79d8d6c, as a build of 4d77dfb gives
     - 8 min
   * - ``make signoff``: base sign-off (side by side with the ECO's, 6 jobs)
     - SIGNOFF PASS, 29 passed, 5 not applicable; all nine project checks pass
     - 69 min
   * - ``make signoff``: ECO sign-off (side by side, 6 jobs)
     - killed by the kernel for memory after 5 minutes (a 12 GB process; both
       sign-offs together passed 47 GB)
     -
   * - ``make signoff``: ECO project checks
     - eight pass; util-check failed, since the base's floorplan DEF, which it
       reads, was written only later by the base's checks; saturation proof
       passes
     -
   * - ``make eco1-checks`` on the same build, after the base's checks
     - all nine project checks and the saturation proof pass
     - 6 min
   * - ECO sign-off alone, ``signoff run signoff/mancos_tm_eco1.toml -j 8
       --record`` (the release bars compare with the record, and the release
       run may not write it)
     - SIGNOFF PASS, 29 passed, 5 not applicable (antenna, rebuilt, levels,
       faults, record); goals 13 of 13; frozen 10 of 10
     - 49 min
   * - ``make eco1-views``, ``make eco1-check-views``
     - pass; models within 0.8 ps of the block
     - 1 min
   * - ``signoff run signoff/mancos_tm_eco1.toml --release -j 8``
     - SIGNOFF PASS, 30 passed, 4 not applicable (antenna, rebuilt, levels,
       faults); record 17 of 17, goals 13 of 13, frozen 10 of 10
     - 51 min

After this run, ``make signoff`` signs the two databases off in turn
(side by side only with ``SIGNOFF_SIDE_BY_SIDE=1``), and the ECO's checks write
the base's floorplan DEF first.

.. code-block:: text

   base: SIGNOFF PASS mancos_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco1: bash: line 4: 31612 Killed                  taskset -c 7-13 signoff run signoff/mancos_tm_eco1.toml -j 6 --record
   Out of memory: Killed process 31612 (python3) total-vm:16039832kB, anon-rss:12034908kB
   SIGNOFF PASS mancos_tm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r25)
     - Release 1.4 (r28)
     - Target
   * - make signoff from a clean checkout
     - base SIGNOFF PASS, every project check passes
     - ECO SIGNOFF PASS, every project check passes (see below)
     - base and ECO each SIGNOFF PASS; every project check passes on both
   * - Base database DEF and netlist
     - r25
     - byte for byte those of a build of 4d77dfb
     - byte for byte
   * - Frozen check (ports, pins, pin order, outline, placement, clock tree; M8, M9, V8)
     - —
     - PASS
     - PASS
   * - Cells added / moved
     - —
     - 617 / 0 (removed 61, resized 0)
     - at most 800 / 0
   * - Setup at SS (func); shift
     - +5.6 ps; +426.7 ps
     - +6.0 ps; +423.7 ps
     - at least 0
   * - Hold at SS / TT / FF
     - +23.1 ps / +16.3 ps / +8.2 ps
     - +22.4 ps / +12.4 ps / +8.6 ps
     - at least +6 ps at SS and FF
   * - Port skew at SS; register skew
     - 24.6 ps; 127.8 ps
     - 24.3 ps; 126.2 ps
     - port skew within 35.45 ps
   * - Throughput (candidates per lane cycle)
     - 0.991
     - 0.991
     - at least 0.95
   * - Power at the workload (TT); clock
     - 202.66 mW; 14.39 mW
     - 202.70 mW; 14.41 mW
     - at most 203.16 mW
   * - Mutants (all / control); line coverage
     - 93.3% / 95%; 99.4%
     - 96.7% / 95%; 99.4%
     - 85% / 70%; 90%
   * - Placed cells; cell area; IR drop
     - 119,227; 20,220 um2; 1.56%
     - 119,783; 20,290 um2; 1.56%
     - 
   * - Router and DRC markers
     - 0 / 0
     - 0 / 0
     - 0   * - Macro clock leads at FF (project check)
     - 40 of 40, 43.5 to 58.2 ps
     - 40 of 40, 43.5 to 58.2 ps
     - 40 of 40
   * - Bank read latency; worst bank setup (project check)
     - 5 cycles; +90.9 ps
     - 5 cycles; +91.1 ps (bank 3 to lane 0)
     - at most 7 cycles
   * - Scan shift (project check)
     - every chain, 26,537 stages
     - every chain, 26,607 stages (15 clk chains of 1,765 or 1,766)
     - every chain, new registers included
   * - Proof of the ECO netlist against the patched RTL
     - —
     - exit 0 in each of the three steps
     - exit 0 at every step

The ECO's own figures
---------------------

The sign-off's frozen check counted 617 cells added, 61 removed, none resized
or moved, and 1,448 nets rerouted (the ECO round counts 983 nets whose pins or
cells changed; the sign-off counts every net whose wires differ, neighbours
that the router moved included). The 617 added cells are 71 registers and
clock gates, one clock buffer, 362 copied gates, 71 buffers that keep new
loads off loaded base gates, and the repair's buffers and hold cells. The round
took 1 min 53 s on 8 threads (patched copy 0 s, synthesis 40 s, cones 21 s,
layout 37 s, GDS 15 s). The picture ``r28_eco1_cells.png`` shows the patch's
cells (506 of the 617, by name) in the centre band: the read path beside the
configuration block on the left, and the counter beside the dispatcher.

The power at the workload rose by 0.04 mW (202.66 to 202.70 mW), the clock's
share by 0.02 mW. The base's figures of this run equal r25's.

What failed or went unchecked
-----------------------------

- The ECO's sign-off inside ``make signoff`` (memory) and its util-check there
  (order of the checks), as above; both were run again on the same build.
- The ECO moved the clock latency at SS of 2,171 base registers by more than
  1 ps, at most 13.2 ps (scoring_cycles[31], on a leaf of the snapshot gate that
  took new flops); setup and hold at every end still pass.
- The register skew (126.2 ps at SS) and the power bound of release 1.3 stay
  missed as in r25.
- Bench weaknesses of the new register are listed in ``eco/README.rst``.

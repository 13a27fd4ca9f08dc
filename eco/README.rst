Release 1.4 patches
===================

Release 1.4 adds the CANDIDATES_UNDER_CUT register (0x004D) to the release 1.3
block and raises ID to 0x4D540002. The frozen ``rtl/``, ``model/``, ``tb/``,
``tests/`` and ``design.json`` stay as in release 1.3, so that the base database
still rebuilds unchanged. Every change to them is a patch in this folder, and the
patched design is a copy under ``build/mancos_tm_eco1/src/``.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Content
   * - rtl.patch
     - ``rtl/mancos_tm.sv``, ``rtl/tm_dispatch.sv``, ``rtl/tm_cfg.sv``
     - The lanes' under-cut flags, their sum in the first pass, the snapshot at
       scoring end, the register read path and the new ID
   * - model.patch
     - ``model/tm_model.py``, ``model/test_model.py``, ``model/gen_cases.py``,
       ``tests/cases/README.rst``
     - The counter in the reference model (ID_VALUE, the counter list, the read
       path), its unit tests, a read of its reset value in the ring case, and the
       448-bit line of counters.hex
   * - cases.patch
     - ``tests/cases/*/counters.hex``, ``ring.hex``, ``counts.hex``
     - The case files as the patched generator writes them: the counter in every
       line of counters.hex, the new ID in every ring.hex
   * - tb.patch
     - ``tb/tm_tb_pkg.sv``, ``tb/mancos_tm_tb.sv``, ``tb/formal/``
     - The register in the testbench, two new tests and the saturation proof of
       the counter

``eco/design.json`` describes the patched design. Its RTL, bench and case data
point into ``build/mancos_tm_eco1/src/``, and the sign-off resolves these paths
from the project's root, as it does every path of a design description.

ECO round
---------

``make eco1`` builds the release 1.4 database from the release 1.3 one, which
``make route eco eco-gds`` builds first and which it leaves as it is. Its steps
and outputs, all under ``build/mancos_tm_eco1``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Output
   * - Patched copy of the sources
     - ``eco/apply.sh``
     - ``src/``
   * - Synthesis of the patched RTL by the release 1.3 script
     - the synthesis script in ``tools/``
     - ``1_synth.v``
   * - Changed registers and their cones
     - ``scripts/eco_cones.py``
     - ``eco1_patch.json``, ``eco1_patch.tcl``
   * - Edit, placement, clocks, scan, repair and routing on the routed database
     - ``eco/eco1.tcl``
     - ``8_eco1.odb``, ``.def``, ``.v``, ``.spef``, ``reports/scan_chains.txt``,
       ``reports/eco1_changes.txt``
   * - GDS
     - ``flow/gds.py``
     - ``8_eco1.gds``

The cone script reads the routed netlist of release 1.3 and the patched
synthesis. It simulates both on random values at the registers, ports and
macro outputs, which the two netlists share by name, and takes as changed every
register or clock gate whose input differs on even or on sparse patterns. It
then copies the fan-in cone of each changed and new register from the patched
synthesis and reuses every base net whose value on the even patterns equals a
cone net's, so that only logic that the base lacks is added. Gate and net names
of the copy are new (``eco1_cell_N``, ``eco1_net_N``); register names are the
synthesis's. For this patch that is the read data and status registers of the
configuration block, 34 inputs, and 71 new registers and clock gates.

The ECO round then, with every base cell locked in place:

- creates the gates, the new flops as scan flops and the new clock gate, and
  reconnects the changed register inputs;
- removes the gates that drive nothing any more (61 for this patch: bits 0 and
  1 of the read data, which carry the new ID, the status, and repair buffers of
  the old read data inputs);
- places each new cell at the mean of its neighbours, moves new loads of
  buffered base nets to the nearest copy, and gives the new loads of a loaded
  base gate a buffer of their own;
- clocks each new flop from the nearest leaf of its gate, and the new clock
  gate from the clock net of the base gate whose name ends alike, through a
  buffer of that gate's first-stage cell;
- shares the new flops out over the clk scan chains within one stage of
  balance, each to the nearest chain with room, and writes the chain list;
- repairs only the new and changed nets (20 ps of setup and 12 ps of hold
  margin), legalizes the new cells, and routes incrementally, twice, the second
  time on the first round's extraction;
- fills the rows again, writes the layout and the changes report (cells added,
  removed, moved, resized, nets rerouted), and reports the largest clock
  latency change at a base register.

``signoff/mancos_tm_eco1.toml`` signs the result off against the same limits.
Its ``[frozen]`` table holds the release 1.3 DEF as the start and keeps ports,
pins, pin order, outline, placement, the clock tree and layers M8, M9 and V8;
the except list names the removed cells of the patched cones, the new sinks
and the new clock gate with its buffer. Its goals are the ECO's own targets.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make eco1``
     - the ECO round and its GDS, after the release 1.3 database
   * - ``make eco1-function``
     - the sign-off's lock, design, bench, coverage and mutant checks on the
       patched design
   * - ``make eco1-equiv``
     - the three-step proof of the ECO netlist against the patched RTL
   * - ``make eco1-checks``
     - every project check on the ECO database, and the saturation proof
   * - ``make eco1-views``, ``make eco1-check-views``
     - the hand-off views of the ECO database and their checks
   * - ``make eco1-signoff``
     - the sign-off of the ECO database and ``eco1-checks``
   * - ``make signoff``
     - both databases from an empty build, each signed off with its project
       checks, one after the other (side by side with ``SIGNOFF_SIDE_BY_SIDE=1``)

Applying the patches
--------------------

``eco/apply.sh OUTDIR`` copies ``rtl``, ``model``, ``tb``, ``tests`` and
``design.json`` from the checkout into OUTDIR and applies rtl, model, cases and
tb, in that order, with ``patch -p1 --fuzz=0``. It stops on a reject or on fuzz,
and also when a patch in this folder is missing from its list. The build runs it
for ``build/mancos_tm_eco1/src``::

    eco/apply.sh build/mancos_tm_eco1/src

The copied ``design.json`` is the base one. Only ``eco/design.json`` names the
patched files.

Test cases
----------

The case files are held as a patch rather than regenerated at build time, so
that you can read what changed and the build needs no model run. ``eco/cases.sh``
writes ``eco/cases.patch``: it regenerates the cases with the base generator
and stops unless they equal ``tests/cases`` byte for byte, then regenerates them
with the patched generator and writes the difference without time stamps. The
generator is seeded, so two runs give the same patch. Run it again after any
change to ``model.patch``.

The patched bench reads its cases from
``build/mancos_tm_eco1/src/tests/cases``, since it runs from the project's root.
``+cases=DIR`` names another folder.

Testbench
---------

Every existing run compares the new ID at its first reset. Counters.hex now
holds CANDIDATES_UNDER_CUT for every segment, and the counter is compared
wherever the bench reads the counters after a trailer, for segments of one pass
and of several passes alike. The register map test expects a refused write at
0x004D and moves its unmapped probe to 0x004E, and every read of the cleared
state after a reset includes the counter. After every held trailer the bench
also bounds CANDIDATES_SCORED and LANE_BUSY_CYCLES by LANES times
SCORING_CYCLES, LANE_CONTENTION_CYCLES by LANE_BUSY_CYCLES and
CANDIDATES_UNDER_CUT by CANDIDATES_SCORED. The first bound catches a scoring
cycle count that is too low, which the workload's figure alone let pass.

Two tests are added, each in an existing run, since the bench may have twelve
runs at most:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Checks
   * - ``+test=ring,under_cut``
     - under_cut
     - Reset value 0 after power-up, a refused write; the counter after each of
       the three segments of the basic case, each held for its counters; a read
       whose first byte arrives at the first ring_clk edge after ring_rst_n
       rises (the count is kept); a read whose first byte arrives at the first
       ring_clk edge after rst_n rises, which must answer status 00 and 0
   * - ``+test=full,pass_reset_counters``
     - pass_reset_counters
     - The pass_reset case run whole, held after each segment, so that its
       segment of 1,000 pairs and 2 to 8 passes is compared too (the
       pass_reset test cuts that segment with rst_n)

Together with the held runs of overflow, limits, contention_free, commit,
align, ring, full, shared and boundary, and the workload, the counter is
compared after every segment of every case.

A segment has at most 786,432 pairs under the cut, so no run can reach the
32-bit limit, and the bench may not force signals inside the design. The
saturation is proved instead, at ``tm_event_counter`` with a 3-bit step, the
counter that the dispatcher uses: from any register state, each clock edge
gives the previous value plus the step, held at 0xFFFFFFFF, or 0 on rst or
clear. Run it in the patched copy::

    cd build/mancos_tm_eco1/src/tb/formal && sby -f tm_event_counter.sby

It takes about 5 s (abc pdr, with z3 for the traces), and its cover task
reaches the step onto the limit and the hold there. A copy of the counter
whose output no longer holds at the limit fails the proof. The register that
snapshots the count at scoring end is a plain copy and is not part of the
proof.

Limits of these tests
---------------------

- A read that starts in the first ring_clk cycle after ring_rst_n rises is lost
  by the ring node, whose reset leaves through a synchronizer. The interface
  gives no rule for it, so the test accepts a lost frame and then reads the
  kept count. It checks the value only when the frame is answered.
- The rst_n case covers a read whose frame starts at the first ring_clk edge
  after the release. A request that reaches the core in its first clk cycle out
  of reset is covered only for ID, by the rst_n sweep of the core_reset test.
- The snapshot is compared only while the next segment is held back, or during
  the next ingest in the workload. No test reads it in the cycle of scoring end.

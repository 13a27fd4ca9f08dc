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

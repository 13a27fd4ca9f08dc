Release 1.4: first functional ECO round
=======================================

Release 1.4 adds CANDIDATES_UNDER_CUT (0x004D) and raises ID to 0x4D540002 by
a functional ECO on the routed release 1.3 database. This run is the first ECO
round at commit 785fd34, on the release 1.3 database rebuilt from the same
commit (DEF and netlist MD5 8e391abf... and ce4800e6..., as a build of 4d77dfb
gives), 7 threads.

What the round did
------------------

The patched RTL synthesizes to 100,527 cells with 26,619 registers (release 1.3
101,100 and 26,549). Comparing next-state functions on random patterns found
34 changed register inputs, the read data and status registers of the
configuration block, and 71 new registers and clock gates. A first RTL patch
folded the new counter into the counter read mux; its synthesis restructured
the whole read mux and the copy took 1,157 gates. With the base read value kept
as a net and the new register and the ID put over it at the end, the copy took
362 gates.

.. code-block:: text

   eco1: 34 register inputs reconnected, 61 dead cells removed
   eco1: 449 cells added, 61 removed, 0 moved, 0 resized, 801 nets rerouted
   worst slack max 1.37
   worst slack min 7.71

The worst setup and hold ends are release 1.3's own (an ITS port path and a
bank input), unchanged. The three-step proof of the ECO netlist against the
patched RTL passed (exit 0 in each step), and the sign-off's frozen check
passed with the except list (61 removed cells, 72 new clock tree members).

Review
------

The review of the round (E1 to E5 in the design review) found no functional
fault, and two timing faults that no check of this run failed:

.. list-table::
   :header-rows: 1

   * - Ends
     - Setup at SS in the flow, r26
     - Release 1.3 counterpart
   * - read data registers (worst, bit 0)
     - +1.4 ps
     - +93.0 ps
   * - new counter's snapshot
     - +4.7 ps
     - +94.8 ps (CANDIDATES_SCORED)
   * - new counter
     - +8.1 ps
     - +140 ps

The copied cones loaded base gates (an inverter of a read select went from 5 to
17 loads, which slowed base read paths by 47 ps) and the new clock gate was
tapped by distance, 30 ps later than its sibling counters' gates. All 70 new
flops went into one scan chain, which broke the floorplan check's balance of
one stage between chains. The fixes are in r27.

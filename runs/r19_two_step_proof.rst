Copied clock gates proven in steps
==================================

The netlist of r18 has 280 of the 320 clock gates of release 1.2 copied by
region (commit abff502, script in ``runs/r18_gate_copy_proof.rst``), each copy
named after its gate with ``_copy`` appended. The sign-off's equivalence check
accepted it, but no setting of a single proof from the RTL to that netlist gave
an answer, since a proof with free registers found no relation between a copy
and its original, and a proof with paired registers could not pair the RTL's
register names with the layout's.

This run splits the proof at the synthesized netlist. The first step proves
the RTL against the synthesized netlist with free registers, the setting that
already decides release 1.2. The second step proves the synthesized netlist
against the layout's with registers paired one to one by name, which the
layout keeps from synthesis, and with copies of a clock gate allowed. Both
passing (exit 0) prove the layout's netlist equal to the RTL.

Results
-------

Each run had 4 threads. Times are wall-clock times of the equivalence tool
alone, and the log lines are in ``tools/logs/r19_equiv.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Netlists
     - Claim
     - Verdict
     - Time
   * - 1
     - RTL against the synthesized netlist
     - registers free, each power-up of the netlist acts as one of the RTL
     - equivalent (exit 0)
     - 27 s (50 s in ``make equiv``)
   * - 2
     - synthesized netlist against the r18 netlist with 280 copies
     - registers paired by name, copies of a clock gate allowed
     - equivalent (exit 0)
     - 7 s
   * - 2, bad input
     - the same, with one copy's enable moved to another gate's enable net
     - as above
     - no answer (exit 2), 78 points that differ listed
     - 17 s
   * - 2, bad input
     - the same, with one AND2 of lane 1 changed to an OR2
     - as above
     - no answer (exit 2), 86 points that differ listed
     - 17 s

Both bad inputs fail ``make equiv``, since only exit 0 passes. In both the
tool lists the differing points and then gives no answer rather than a
difference, because the copies lose their partner once a difference is found. The second
step drops 240,702 instances of the layout's netlist, which are exactly its
decap, filler and tap cells (139,884, 83,162 and 17,656).

A pass of the second step rests on three stated assumptions: scan_en is held
low, glitches on clocks and resets are not looked for (the control rule is
off because of the two clocks, as in the first step), and the copies of a
clock gate power up alike. The first is the mission mode that the
specification defines, the second is left to the sign-off's crossing and
clock checks, and the third holds for any gate whose latch is loaded by the
first clock edge from the same enable.

The flow's own copies
---------------------

Once the tree stage made copies itself (r20, 797 copies named
``<gate>_copy_<n>``), the second step gave no answer again, with all 797
copies without a partner. The r18 copies sat on their original's enable and
test-enable nets, while the flow's repairs had buffered those nets: 595
copies had another enable net than their original and 555 another test-enable
net. Moving each copy's two pins onto its original's nets in a copy of the
netlist made the second step pass, and a hint file naming that netlist as a
middle design did not. The proof therefore has three steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Netlists
     - Claim
     - Verdict on the r20 layout
     - Time
   * - 1
     - RTL against the synthesized netlist
     - registers free
     - equivalent (exit 0)
     - 42 s
   * - 2
     - synthesized netlist against the layout's netlist with each copy's
       enable and test enable on its original's nets
     - registers paired by name, copies of a clock gate allowed
     - equivalent (exit 0)
     - 6 s
   * - 3
     - that netlist against the layout's netlist
     - registers paired by name
     - equivalent (exit 0)
     - 4 s

The third step sees any copy whose enable differs from its original's. On the
r20 layout, one copy's enable moved to another gate's enable net passed the
second step, since the rewrite undoes it, and failed the third with a
difference (exit 1). One AND2 of lane 1 changed to an OR2 failed the second
step (exit 2, points that differ listed).

Decision
--------

``make equiv`` runs the three steps, and ``make ci`` and ``make signoff``
run it on the ECO round's netlist. Hints naming each copy's original were
tried only as the middle design above.

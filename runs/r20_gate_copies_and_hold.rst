Copied clock gates, macro clock leads and hold margin
=====================================================

With the layout's netlist now proven in steps (r19), the tree stage copies
wide clock gates by region again. This run judged the copies at 4_cts against
release 1.2 (r17), brought all 40 macro clock leads into the window, and set
the hold repair margins so that the sign-off keeps at least 6 ps of hold at SS
and FF. The RTL, the floorplan and the placement are those of release 1.2.

Changes
-------

* ``flow/cts.tcl`` copies every clock gate with more than 64 loads spread
  over more than 60 um, once for each region of at most 60 um across (split at
  the median along the longer side), before the tree is built. 102 of the 320
  gates became 797 copies, each named ``<gate>_copy_<n>``.
* The tree stage then delays the branches of the input registers of each
  macro that still leads by less than 44 ps (one BUFx2 ahead of the clock gate
  or leaf buffer a pass), and the clock gate of each macro that leads by more
  than 56 ps, until every lead is inside. The ECO round repeats this once on
  the extracted layout with the bounds 42 and 56 ps.
* The global-route and ECO hold repairs keep 12 ps instead of 6 ps, without
  taking setup under 5 and 6 ps. The ECO round removes port hold cells where
  every end keeps 22 ps at both corners without them, or 14 ps on the port
  ends whose setup is under 6 ps.

Copies at the tree stage
------------------------

Figures at 4_cts are from ``make clock-check`` on the placement estimate
(nominal delays, no derates) where measured, else from the stage's own log
(mean of early and late at FF, with derates); the rest are from the ECO
round's log. The
variants were run from the same placement with 7 or 8 threads.

.. list-table::
   :header-rows: 1

   * - Variant
     - Register skew SS / FF at 4_cts
     - Macros outside 40 to 60 ps at 4_cts
     - Hold cells at 4_cts / final
     - Flow setup / hold, final
   * - r17 (no copies, 6 ps margins)
     - 50.9 / 45.0 ps
     - 2
     - 3,747 / 5,406
     - +4.47 / +6.10 ps
   * - Copies alone (6 ps margins)
     - 55.8 / 51.2 ps
     - 6
     - 2,280 / 3,261
     - +4.23 / +6.11 ps
   * - No copies, lead delays, 11 ps margins
     - not measured (47.2 ps at FF in the stage's log)
     - 0
     - 4,192 / 7,955
     - +10.27 / +11.09 ps
   * - Copies except the gates of macro input registers, lead delays, 11 ps
     - not measured (49.7 ps at FF in the stage's log)
     - 0
     - 4,274 / 7,152
     - -1.60 / +10.09 ps
   * - Copies, lead delays, 11 ps margins
     - not measured (85.4 ps at FF in the stage's log)
     - 0
     - 2,411 / 3,990
     - +0.61 / +10.76 ps
   * - Kept: copies, lead delays, 12 ps margins, port trim by setup
     - not measured (84.3 ps at FF in the stage's log)
     - 0
     - 2,422 / 4,409
     - +2.88 / +8.29 ps

The copies cut the hold cells by 40%, since registers of one region now share
a short branch, but they did not cut the register skew. The builder balances
each copy's clock pin as it balanced the gate's, so the copies' branch means
still spread by about 60 ps at SS. Without copies, the 11 ps margin took the
hold cells to 7,955, over the 5,406 of release 1.2.

Macro clock leads
-----------------

With copies, the input registers of ITS stores 0 and 1 (north-west corner)
and of banks 6 and 7 of group 1 (north-east corner) arrive earlier than
before, and the macro clocks there could not be made earlier: leads of 10 to
18 ps at FF after the tap search. Two other ways were tried:

* Relays from the root buffer, one BUFx12 every 60 um, reached the north-west
  corner at 191 ps at FF, later than the tree's own net there (not kept).
* Relays from the clock input, one BUFx12f every 60 um, gave those four macros
  35 to 57 ps at 4_cts and cut the delayed branches to one pass, but routing
  moved their leads so far that the ECO round had to delay 39 branches and two
  macros were still outside (register skew 96.0 ps at SS; not kept).

The kept way delays the lagging macros' input registers: four passes at the
tree stage put 112 BUFx2 stages ahead of 40 branches and 9 macro gates, and
the ECO round delays the gates of the few macros that routing took past 56 ps.
With the ECO bounds at 42 and 58 ps one macro ended at 60.1 ps, and with 44
and 56 ps the ECO round also delayed 10 register branches and the flow's hold
fell to +8.1 ps, so the bounds are 42 and 56 ps. Correcting the leads on the
global routes instead delayed 22 gates and 10 branches there, and the ECO
round then had to delay 132 branches, since the global routes foretold the
leads poorly.

Register skew
-------------

The delayed branches are the late tail of the register clocks. On the routed
layout of this change at SS, 25,800 registers arrive between 335 and 395 ps,
as in release 1.2, and about 300 registers behind the delayed branches
(the ITS store inputs and the registers of pair 3 of group 1) arrive up to
464 ps, so the register skew is 128 ps at SS and 86 ps at FF against 63.0 and
51.9 ps in release 1.2. Balancing every branch to the 95th percentile of the
register arrivals at SS, with BUFx2 stages ahead of each branch that fitted a
9 ps band, was tried twice at 4_cts. It took the skew at FF from 45.0 to 31.5
ps without copies and to 40.0 ps with them, but the skew at SS stayed at 50.6
and 48.2 ps, for 683 and 1,074 more clock cells and, without copies, 4,868
hold cells at the tree stage against 3,747. It was not kept.

With r11 and r15, this is the third attempt at the register skew target of
40 ps at SS, and it stays missed.

Hold margin
-----------

The sign-off's extraction reads hold at FF lower than the ECO round's: 4.1 ps
in r17 (+2.0 against +6.1 ps) and 5.4 ps with 11 ps margins (+5.7 against
+11.1 ps). The margins are therefore 12 ps. The ECO round then ends at +8.3
ps on the inputs of bank 5 of group 1, whose macro gate the round delayed,
and the sign-off's slack check of that layout read +23.6 ps at SS and +8.2 ps
at FF (u_ingest/seg_number[1] to u_arbiter/trailer_segment[1]), with setup at
SS +7.1 ps (its_tdata[191]). The flow's worst hold and the sign-off's are on
different ends here, so the relation is per end: on the same ends the
sign-off reads 4 to 5.5 ps less.

The sign-off also read setup on an ITS port path 2.8 ps under the ECO round
(-1.2 against +1.6 ps, its_tdata[241]). That path carried a hold buffer that
neither corner needed by more than the 8 ps kept for the sign-off's port
timing, so the port trim now keeps only the margin on ends short of setup.
Eight ends qualified and the worst setup in the flow moved to an internal
path (+2.9 ps).

What was not checked
--------------------

The sign-off figures of the final layout are in the release record. The
variants above were judged by the flow and ``make clock-check`` only. The
variant with 11 ps margins and lead delays was given to the sign-off's slack,
electrical, equivalence and power checks (slack failed by 1.2 ps on
its_tdata[241], the others passed; the clocks check was stopped unfinished),
and the kept layout to the slack check alone before the release run.

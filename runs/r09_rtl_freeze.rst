Enables, scoring passes, LANES = 2 and the RTL freeze
======================================================

Three RTL changes went in on top of the first freeze (181a038), each with its
reason, and the RTL was frozen again afterwards.

Enables that a clock gate implies
---------------------------------

Synthesis kept an enable term on every register whose own clock gate already
applies that enable, so each such register became a flip-flop and a
multiplexer. The enables were removed wherever the gate implies them. Where a
gate was opened during reset only for registers without a reset, the reset term
was taken off the gate instead. One enable stays: the saturation hold of
``tm_sat_counter``, which the gate does not see. Constant record bits held in
registers, two duplicate registers in the binning unit, the open-page hold during
the slice clear and the idle address hold at the bank pins were removed too,
since none of them carried information.

The synthesized netlist was proved equal to the RTL (exit 0, 40 macros compared
at their pins, scan_en = 0), and the bench, coverage, mutants and the four-state
reset check pass.

Scoring passes
--------------

A lane used to keep the first 256 candidates it scored and drop the rest, so a
full segment lost most of its candidates and the match stream was not best
first (second review, S2). Scoring now runs in passes over successive key
intervals, and a lane that fills its store compacts it to the 128 smallest keys
(specification, Scoring passes). The mechanism went through a third review
round before the RTL was changed (design review, T1 to T6). It costs about 550
cells.

The bench gained four cases and now compares the exact match stream of every
segment with the model. Pass counts at LANES = 2, from the bench logs of this
run:

.. list-table::
   :header-rows: 1

   * - Test
     - Pairs under the cut
     - Matches
     - Passes (bounds)
   * - test=full
     - 2,048 (1,024 at chi-square 2, 1,024 at 20)
     - 1,024
     - 4 (2 to 17)
   * - test=overflow
     - 2,548
     - 1,024
     - 5 (2 to 20)
   * - test=shared
     - 620 (600 at one chi-square)
     - 320
     - 3 (2 to 5)
   * - test=boundary
     - 680 (600 at 32 sixteenths, 40 at 31, 40 at 33)
     - 680
     - 3 (2 to 6)
   * - test=pass_reset
     - 1,000, then 46
     - reset in a later pass, then 42 exactly
     - later pass reset, then 1
   * - test=workload
     - every segment under 240
     - 433 beats in 2 segments
     - 1 per segment

The workload figure is 0.9910 candidates per lane-cycle at LANES = 2 (613,672
candidates scored by 2 lanes in 309,607 scoring cycles), against 0.9932 with one
lane.

Mutants
~~~~~~~

The mutant check at LANES = 2 (``signoff run --only
lock,design,bench,coverage,mutants``) passes: 16 of 16 bench items, line and
branch coverage, and both mutant draws. Three mutants survive, and each was
traced by reading the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``u_cfg.u_sync_ring_reset`` stage 1 stuck at 0
     - The core never sees a ring reset; it changes only the outcome of a ring
       request that meets a ring reset, which the interface leaves free (as in
       r04).
   * - Bit 9 of the reset value of the SCORING_CYCLES counter's upper word
     - The counter is cleared at every segment close, and it is read only
       through its snapshot at scoring end, which always follows a close. A
       changed reset value is therefore never seen. A changed clear value is
       seen: with the counter's clear value raised by 131,072 in a scratch copy,
       test=workload fails with 0.5367 candidates per lane-cycle.
   * - ``u_dispatch.sample_valid`` reset to 1
     - The spurious write that follows reset sets the page registers of one
       position, and the first track start clears them before any lane takes a
       track.

None of the three can be caught by a test at the ports, so the bench was not
changed for them.

Cell counts and LANES
---------------------

Cells by unit from ``make cell-count`` (synthesized netlists, same script for
each column):

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES = 1, first freeze
     - LANES = 1, enables removed
     - LANES = 1, with passes
     - LANES = 2, with passes
   * - u_its_prop
     - 18,758
     - 15,517
     - 16,197
     - 15,788
   * - u_tpc_prop
     - 18,202
     - 15,719
     - 15,803
     - 15,510
   * - u_binning
     - 12,518
     - 6,005
     - 5,947
     - 5,950
   * - u_xbar
     - 12,293
     - 8,969
     - 8,981
     - 13,252
   * - lanes (each)
     - 16,415
     - 16,233
     - 13,196
     - 12,564
   * - sorters (each)
     - 2,923
     - 2,908
     - 3,354
     - 3,379
   * - u_dispatch
     - 5,349
     - 5,229
     - 4,227
     - 4,328
   * - u_arbiter
     - 5,029
     - 4,907
     - 4,313
     - 4,437
   * - u_cfg
     - 6,463
     - 4,897
     - 4,909
     - 4,899
   * - u_ingest, stream inputs, ring, reset
     - 2,842
     - 2,634
     - 2,654
     - 2,665
   * - top level
     - 2,661
     - 1,911
     - 1,678
     - 2,385
   * - Total
     - 103,453
     - 84,929
     - 81,259
     - 101,100
   * - Registers
     - 21,782
     - 21,719
     - 21,907
     - 26,549

The third column still has the old lane, sorter, dispatcher and arbiter, whose
enables went out with the scoring passes. Variation of up to about 700 cells in
untouched units comes from synthesis.

A lane with its crossbar port and sorter now costs about 19,800 cells and the
rest of the block about 61,400. LANES = 2 gives 101,100 cells, within the
110,000 that the sign-off fits in one level on this machine, so the sizing rule
sets LANES = 2. Both netlists meet 709 ps by the synthesis estimate (1 and 0 ps
to spare).

Outline
-------

At LANES = 2 the floorplan counts 16,087 um2 of cells and 52,668 um2 of 40
macros. At 56% and an aspect of 1.22 that gives a core of 387.018 x 317.520 um
and a die of 389.178 x 319.680 um (124,412 um2, aspect 1.217), which
``flow/floorplan.tcl`` now holds. The locked die-area goal (121,360 to
121,380 um2) is the outline of LANES = 1, so it stands in signoff/pending.

RTL freeze
----------

The RTL is frozen at commit 0c0221e, which sets LANES = 2. Every RTL change from
here on cites a report, a review or a failing test.

Not run here
------------

Gate-level simulation and the layout checks ran later, on the layouts of the
following runs.

Design review
=============

The plan went through two rounds of review against the requirements. Each round
had only the requirements and the plan at hand and worked concrete cases through
it. Each finding below shows its
failing case, how serious it is, what changed, and the bench run or layout run
that covers it. Bench runs are named by their plusargs (``test=NAME``). A row
whose cover is not yet in place says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A directory word not written in segment N still holds an older mask or
       the used bitmap of arbitration N-2, so a null TPC segment or an empty
       slice and bin in a window reads stale pages, or X after power-up.
     - serious
     - Written flag per slice and bin, cleared when the ingest opens; an
       unwritten word reads as zero; pages at or above the next free page are
       masked.
     - test=limits (matched segment, then a null TPC segment and empty slices
       and bins in windows); four-state run from reset
   * - R2
     - A directory queue that throttles only when full loses updates in a burst
       of page allocations.
     - serious
     - TPC TREADY is held while free entries are no more than the records in
       flight plus two.
     - test=limits (round-robin slice and bin stream, a page allocated every
       beat)
   * - R3
     - rst_n falls after the core raised acknowledge with read data, and the
       ring completes a read with cleared data and a success status.
     - serious
     - Only request and acknowledge levels are reset; held data loads only at
       handshake start.
     - test=core_reset, test=ring_reset (reset in each cycle of a ring read and
       write handshake)
   * - R4
     - A gated register with its enable low during reset keeps its value.
     - serious
     - ``tm_clock_gate`` is enabled while its domain is in reset.
     - four-state run (no control output unknown after reset); test=core_reset
       reads every counter after a mid-traffic reset
   * - R5
     - A beat is handed over at the edge that clears the input register.
     - serious
     - Handshake flops take the synchronizer output, the rest of the logic one
       flop later.
     - test=core_reset (TVALID high through reset, beats taken in reset counted)
   * - R6
     - A spare stage on one group's path only makes two reads meet at a lane.
     - serious
     - Equal latency from every bank; a spare stage goes into every path.
     - assertion in ``tm_lane`` on every read, in every run
   * - R7
     - Rotating grants whose pointer moves on every grant fall below 0.95
       candidates per lane-cycle on azimuth-ordered ITS tracks.
     - serious
     - Two-iteration request, grant and accept; bit-reversed dispatch order.
     - test=workload (goal bench_candidates_per_lane_cycle >= 0.95)
   * - R8
     - A registered match_tready sends a beat twice.
     - serious
     - match_tready steers a 2-entry output skid buffer directly.
     - test=basic (random match_tready, duplicates fail)
   * - R9
     - The grid was sized on the full-access adders alone.
     - serious
     - Grid sized for the sign-off's figure; macro clocks gated by chip enable.
     - signoff ir and grid (run r05, pass); the flow's drop analysis (r06, 1.80%)
   * - R10
     - Request register both in the channel and at the group gives a latency of
       6, not 5.
     - minor
     - One request register, at the group.
     - assertion in ``tm_lane``
   * - R11
     - FF hold at the macro write-data pins.
     - minor
     - Macro clocks 40 to 60 ps ahead of the registers that drive them.
     - signoff hold at FF (r05, r12, pass); ``make clock-check`` (three
       attempts, r06, r08 and r11; open, see C6)
   * - R12
     - Non-lane logic is nearer 45,000 cells, so LANES = 5 lands near 100,000.
     - minor
     - Cell budget per unit; centre band drawn for 4 or 5 lanes.
     - cell counts by unit (r01, r09); LANES = 2 at 101,060 standard cells and
       40 macros (r12); the planned size in the specification is corrected to
       that count
   * - R13
     - A 13-bit TPC index wraps past 8,192 tracks.
     - minor
     - TPC tracks past 8,192 are dropped and counted.
     - test=limits (8,300 TPC tracks)
   * - R14
     - The trailer of N read live counters of ingest N+1.
     - minor
     - Counters snapshotted at segment close and at scoring end.
     - test=basic and test=limits (back-to-back segments with drops)
   * - R15
     - Staging writes after a commit joined the committed set.
     - minor
     - Staging writes refused while a commit is pending.
     - test=commit
   * - R16
     - rst_n during arbitration cuts the match packet with no TLAST.
     - minor
     - One reset trailer after every release of rst_n.
     - test=core_reset
   * - R17
     - Scoring starts before the last directory update and ends with reads in
       flight.
     - minor
     - Scoring starts when the pipeline and queue are empty and ends when no
       read or write is in flight.
     - test=limits (TLAST on a TPC beat that allocates a page)
   * - R18
     - An exact one-per-cycle check over all scoring cycles cannot pass.
     - minor
     - Candidates scored are compared with lane busy cycles.
     - test=contention_free

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset in mid-segment pairs ITS and TPC segments off by one from
       then on, since beats carry no segment identity.
     - serious
     - Beats carry a segment number and a first flag; after reset each stream
       discards to a segment start, and the older stream's segment is discarded
       until the numbers agree.
     - test=align, test=core_reset
   * - S2
     - Candidate overflow drops pairs by arrival order, so which pairs survive
       depends on bank contention and the match stream is not best-first.
     - serious
     - Scoring runs in passes over successive key intervals, and a lane that
       fills its store compacts it to the 128 smallest keys and lowers its
       ceiling, so no candidate is lost (third review below).
     - test=overflow, test=full, test=shared, test=boundary, test=pass_reset
       compare the exact match stream with the model
   * - S3
     - Scoring can start while ITS records are still in the ITS propagator, and
       the ingest counters miss drops among the last records.
     - serious
     - The segment closes only when both propagators, all record writes and the
       directory queue are empty; counters are snapshotted then.
     - test=limits (one-track ITS segment closing last), test=basic
   * - S4
     - An asynchronously asserted reset drives synchronous-reset flops, so a port
       can take a beat into logic already in reset, and one flop samples an
       asynchronous edge.
     - serious
     - Reset assertion is synchronized too: rst_n passes as data through a
       two-stage synchronizer; the minimum reset length includes it.
     - test=core_reset, test=both_resets
   * - S5
     - A commit made while the streams are idle misses the next segment.
     - serious
     - A pending commit is applied in any cycle in which the open ingest has
       passed no beat into the propagators.
     - test=commit (commit before the first segment)
   * - S6
     - The azimuth range is undefined, and both natural encodings lose tracks.
     - serious
     - Azimuth is a signed offset from the quadrant centre with range beyond
       both edges; 32 slices over the quadrant, clamped at the edges; windows
       and residuals never wrap.
     - test=basic, test=workload (tracks near the quadrant edges)

Third review
------------

The scoring passes that replaced the candidate drop of S2 went through a third
round, with only the requirements and the changed pages of the specification
and interface at hand. Each case was worked by hand and on a small model of the
pass logic.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The ingest section opened the next ingest at scoring end, so after a
       segment of several passes the next ingest would write the directory copy
       that the last arbitration uses as its TPC used bitmap.
     - serious
     - The next ingest opens at scoring end only after a segment of one pass,
       and after the last arbitration otherwise, in every section that names
       it.
     - test=overflow (a segment of several passes, then one of one pass, both
       compared exactly)
   * - T2
     - The end-of-pass condition left out the dispatcher, so a pass could end
       while it was still reading the directory, before any lane held a track.
     - serious
     - A pass ends only once the dispatcher has passed the last index of the
       bit-reversed order.
     - test=full, test=shared, test=boundary (an early end loses matches)
   * - T3
     - Ceilings and store counts were not said to return at a pass start; with
       two lanes a ceiling carried over gives an empty interval and a pass loop
       that never ends, and a count carried over duplicates keys.
     - serious
     - Each pass starts with every ceiling at the largest key and every store
       empty, and sweeps read only the addresses below the count.
     - test=shared, test=boundary (two lanes whose ceilings differ)
   * - T4
     - A full segment always takes several passes, so its scoring time grows
       by several times, and far more for a wide cut, while both inputs are
       held.
     - serious
     - Matched ITS tracks are skipped from the second pass on. The pass and
       cycle figures, typical and worst, are stated in the specification. A
       flag per track for candidates above the bound, which would dispatch
       fewer tracks again, is not built.
     - test=full (pass count within its bounds; figures in run r09)
   * - T5
     - The directory copy was named by the segment number, which skips values
       when alignment discards a segment, so two segments in flight could use
       one copy.
     - serious
     - The copy alternates with every segment that closes, from copy 0 after
       rst_n.
     - test=align (discarded segments between matched ones)
   * - T6
     - The 16 spare entries for candidates in flight during a compaction were
       not derived, and the pass count that a testbench may check was not
       given.
     - minor
     - The specification counts at most 15 in flight, and each lane asserts that
       its store never takes a write when full. The interface gives the bounds
       of the pass count.
     - every bench run (assertion); trailer and SCORING_PASSES checked against
       the bounds in every test


Closure findings
----------------

These came from the whole sign-off runs, the layouts and the cell counts
before release, and each names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Registers behind a clock gate repeated the gate's enable in their own
       logic, so each became a flip-flop and a multiplexer (7 to 16% of the
       cells).
     - serious
     - The implied enables, constant record bits and duplicate registers were
       removed.
     - r09 (cells by unit before and after, proof of the synthesized netlist,
       bench, coverage, mutants, four-state run)
   * - C2
     - The cell count set LANES below its range of 2 to 6.
     - serious
     - LANES = 2 at 101,100 cells, within what the sign-off fits; the outline
       was derived again at 56%, and the locked die-area goal now holds
       that outline (124,400 to 124,425 um2).
     - r09, r12
   * - C3
     - A full segment dropped most candidates, so the match stream was not
       best first over every pair under the cut.
     - serious
     - Scoring passes over key intervals with store compaction (third review).
     - test=full, test=shared, test=boundary, test=pass_reset, test=overflow
   * - C4
     - Setup repair took out the buffer of its_tvalid, and the sign-off's
       electrical check failed a port that meets logic directly.
     - serious
     - The port nets are held through repair, and placement stops if a read or
       driven port has lost its buffer.
     - r10 (electrical passes; the check stops placement on 14 ports without
       the hold); r12 electrical
   * - C5
     - A scan chain ended on a flop of a late gated branch, 21 ps beyond the
       sign-off's port skew at SS.
     - serious
     - Each chain starts and ends on flops within 15 ps of the mean arrival.
     - r10 (chain ends -8.5 to +11.5 ps); r12 clocks
   * - C6
     - Some macro clocks lead their input registers by less than 40 ps at FF.
     - minor
     - Attempts in r06, r08, r11 and r15 at taps, relays, register delays, the
       tree's buffers and a flipped south row left one to four macros out. With
       copied gates, the tree stage delays the input registers of each macro
       that still lags and the gate of each that leads too far, and the ECO
       round corrects what routing moved; every lead lies between 43.6 and
       58.1 ps at FF (r20).
     - make clock-check (r20, r21, r25)
   * - C7
     - Register skew (150 ps at SS) and hold buffers (about 17,000) grew at
       LANES = 2, mostly from late crossbar pair gates whose branches the tree
       builder routes down the bank channels and back.
     - minor
     - Port chains and repair margins took the hold buffers to 8,570 (r14,
       r16), and hold repair with the kit's delay cells to 5,406 (r17). Wide
       gates are now copied by region, proven equal to the RTL in three steps
       through the synthesized netlist (r19), which took the hold cells to
       4,409 with 12 ps hold margins (r20). The skew stays open: the copies
       left the bulk of the registers within 60 ps at SS, and the delays that
       give the corner macros their lead put about 300 registers up to 70 ps
       later, 128 ps at SS in all (r20).
     - r11, r15, r18, r19, r20; the hold and setup checks of r17, r21 and r25 pass
   * - C8
     - CI proved 6_final equal to the RTL while the sign-off judges 7_eco.
     - minor
     - CI runs the ECO round and proves 7_eco.v; check-route reads 7_eco.
     - make ci (20 minutes at 8b612b2, pass)
   * - C9
     - Three registers on port paths that the tree stage delays for the ITS
       store leads arrived 40.8 ps after the port registers' mean at SS,
       against the sign-off's 35.45 ps (r21).
     - serious
     - The ECO round moves each port register more than 24 ps after the mean
       at SS off the delay stages, onto a stage's input net or a copy of its
       gate (r22).
     - r23, r25 clocks (port skew 24.6 ps at SS)

Floorplan review
----------------

The south bank row mirrored about the x axis went through a review of its own,
with only the requirements and the changed specification page at hand. Its
findings and what was done with each follow. The flip itself was then built
and judged against the unflipped rows on the same flow, and not kept (r15), so
the findings that only the flipped row raised are closed by its removal.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The channel was said to hold the banks' clock gates while the new text
       put each macro clock gate in the outer band, and the lead was stated
       against the request registers only. A flipped bank's write data
       register sits a few um from its pins on another branch than the macro
       clock, so a late macro clock would miss hold at FF.
     - serious
     - The channel holds the write data register and its gate. The macro
       clock pin's buffer stands at the pin and the macro gate hangs on the
       register tree for its lead, and every register that drives a macro
       input, request and write data alike, must be led by 40 to 60 ps at FF.
     - r15 (flipped layout: 39 of 40 macro leads in the window, flow hold
       +6.14 ps); the flip was not kept
   * - F2
     - The write path to the south row was not planned. Binning in the north
       band writes banks 16 to 31, whose address pins now face the south band
       about 250 um away, and nothing said whether address and write data
       load in the same cycle.
     - serious
     - The page states that the crossbar's write register loads the
       addressed bank's request registers and its pair's write data register
       in one cycle, so both arrive together, and that for the south row this
       path crosses the row.
     - r15 (flipped layout: flow setup +0.94 ps); the flip was not kept
   * - F3
     - The band table named no request registers or clock gates in the north
       band, and none for the ITS stores.
     - minor
     - The outer bands listed the request registers and macro gates of their
       groups and ITS stores while the row was flipped. The ITS read latency
       is set in the RTL and does not change with the pin side.
     - r15; the flip was not kept
   * - F4
     - A group has 1,024 read pins, not 1,008, and the 80 request pins leave
       the clock out.
     - minor
     - 1,008 counts the 126 record bits that are read from each of 8 banks,
       and the 80 leave the clock out; the flipped page said so.
     - r15; the flip was not kept
   * - F5
     - The band heights added to 310 um against a core of 317.52 um, and no
       halo or channel blockage had a size.
     - minor
     - The table gives the bands as laid out (31.6, 84, 97.4, 84 and
       20.5 um), with the 92 um floor of the centre band, the 1.08 um halos
       and the 4.32 um kept free at each channel mouth.
     - check-floorplan (halos and keep-outs)
   * - F6
     - No crossbar edge had a length budget.
     - minor
     - Not changed. Every segment's slack and routed length are measured
       from the layout.
     - make bank-report on every release layout; r15 (placement estimate)
   * - F7
     - The latency is counted from the registered grant, while allocation
       takes a cycle before it.
     - minor
     - Not changed by this review. The bound of seven cycles is measured from
       the grant register (edge 0) to the lane input register (edge 5).
     - make bank-report (latency from every bank to every lane)
   * - F8
     - The 24 nm shift of the flipped row could not be checked, and with M4
       and M8 both horizontal the flipped row needs M8 straps of its own
       offset.
     - minor
     - The page derived the 24 nm from the M4 track grid and gave the strap
       offsets of both rows (48 and 240 nm); both went with the flip.
     - r15 (the grid stage's connectivity check on the flipped layout)
   * - F9
     - The macro power figure did not add up (36 x 8 + 4 x 6 = 312 mW, not
       about 330).
     - minor
     - Corrected to 312 mW.
     - this page

Release 1.4 review
------------------

The functional ECO that adds CANDIDATES_UNDER_CUT was reviewed against the
requirements, the specification's change and the ECO plan, on the first ECO
round (r26). The cases worked were a segment of several passes, a reset in
mid-segment (rst_n and ring_rst_n apart), a ring read on the cycle the snapshot
is taken, scan and clock of the new registers, and the read path's timing. The
patched bench was run (every run passed), and both databases were timed, each in
a session of its own. No functional fault was found. The counting in the first
pass, the reset values, the read on the snapshot edge (the old value is read,
as for CANDIDATES_SCORED) and the unmapped probe at 0x004E were worked through
without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Any ring read: the read data registers kept +1.4 ps of setup at SS in the
       flow, against +93.0 ps in release 1.3. The copied cones hung their loads
       on base nets (the inverter of a read select went from 5 to 17 loads, and
       base read paths through it lost 47 ps), and the repair may not resize
       base cells.
     - serious
     - A base gate that gets two new loads or more, or more than six loads in
       all, drives its new loads through a buffer of their own, and the repair
       of the patch keeps 20 ps of setup margin. The read data registers then
       keep +42.0 ps in the flow (r27).
     - r27 (ECO round, slack at every patched end); sign-off slack in r28
   * - E2
     - The new counter's paths kept +4.7 ps (snapshot) and +8.1 ps (counter) in
       the flow, against +94.8 and +140 ps for the base counters. The new clock
       gate was tapped by distance and launched the counter 30 ps later than
       the base counters' gates do.
     - serious
     - The new gate is clocked from the clock net of the base gate whose name
       ends alike (the gate of the second scoring counter), through a buffer of
       that gate's first-stage cell, and the patch is repaired with 20 ps of
       margin. The counter paths then keep +63.0 ps and the snapshot +69.4 ps
       (r27).
     - r27; sign-off slack and clocks in r28
   * - E3
     - The new flops on the snapshot gate's leaves lengthened those nets and
       moved base clock latencies (5.2 ps at scoring_cycles[0] in r26), which
       the frozen clock_tree check does not see.
     - minor
     - Not changed. The ECO round now reports the largest latency change at a
       base register at SS: 13.2 ps at scoring_cycles[31] in r27, with hold and
       setup at every base end still met in the flow.
     - ECO log (latency line); sign-off slack and clocks in r28
   * - E4
     - All 70 new flops went into one chain after position 464, so that chain
       held 1,830 stages against about 1,760, and the floorplan check's balance
       rule failed.
     - minor
     - The new flops are shared out over the clk chains so that they stay
       within one stage of each other, each flop to the nearest chain that
       still has room, each share as one run after its chain's nearest stage.
     - check-floorplan and scan-check on the ECO database (r27, r28)
   * - E5
     - The changed registers were found on even random patterns, on which a
       decode that needs several selects at 0 is nearly never seen (a read of
       0x004D now answers status 00, which showed only through the write case).
       A missed register would fail the proof without saying which it is.
     - minor
     - The changed registers are also compared on sparse patterns (each leaf at
       1 one time in eight). Merging nets by sparse patterns as well gave a
       netlist whose proof ended undecided, so nets are merged on even patterns
       alone; the three-step proof decides every ECO netlist.
     - make eco1-equiv (three steps, exit 0) in CI and make signoff, at
       release 1.4's commit 3900d58

Release 2.0 plan
----------------

The plan for release 2.0, the next base with release 1.4's register in the RTL
and spare cells in the floorplan, was reviewed against the requirements and the
built project of release 1.4. The cases worked were the reach of a cluster
from the far end of a bank channel, the cells that the kit holds, the flow
steps that take every SDFH cell for a chain register, the bench's case folder,
and a metal-only fix on the worst bank path.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ten clusters a band at a pitch of 38.7 um leave the cells at the far end
       of every bank channel 61 to 77 um from the nearest cluster, beyond a
       reach of 60 um, in all 18 channels.
     - serious
     - One cluster at mid-height in each bank channel, 68 clusters in all, and
       a reach of at most 45 um.
     - check-floorplan (spare reach: worst 36.2 um, r29); the check fails with
       the centre band's middle row removed (check-floorplan-faults, r29)
   * - S2
     - The mix named a MUX2, which the kit lacks, and a lower-leakage threshold
       voltage, whose views the flow does not load, so the spare step would stop
       on a missing master.
     - serious
     - The mix is named by kit cell, all LVT; an AO22 with one of the
       inverters stands for a mux.
     - check-floorplan (spare mix: 68 of 68 clusters, r29); the check fails on
       one SLVT spare (check-floorplan-faults, r29)
   * - S3
     - The scan stitch, the clock tree step and the floorplan check take every
       SDFH cell for a clocked chain register: 136 spare flip-flops with tied
       clocks stop the stitch (no traceable clock), the tree step and the scan
       coverage.
     - serious
     - The three leave spare_* out and count the spare flip-flops apart, none
       on a chain, their CLK, D, SE and SI tied low.
     - make ci through detailed routing; scan-check (every chain shifts,
       r29); check-floorplan (26,606 of 26,606 scan flops on chains, 136 spare
       flip-flops apart, none on a chain, r29)
   * - S4
     - The locked release 1.4 bench top reads its cases from the ECO copy's
       folder by default, which release 2.0 no longer builds, so every bench run
       fails on a missing case file.
     - serious
     - The bench top is left out of the lock. Its default returns to
       tests/cases and it is otherwise release 1.4's; the model and case
       patches are merged with it.
     - signoff lock and the bench on RTL and netlist (r29); the bench top's
       difference from release 1.4's patched file in the run record (r29)
   * - S5
     - The mix had no clock gate and no delay cell, so a new enabled register
       group or a hold fix had no metal-only route, and a spare 60 um away adds
       about 110 ps at SS to a path whose worst bank segment has 91 ps.
     - serious
     - An ICGx2 in every centre band cluster and two HB1xp67 in every cluster,
       a reach of 45 um, and a fix on a path under about 80 ps of slack at SS
       uses a nearer cluster or a buffer.
     - spare-cell map in the hand-off views; reach in check-floorplan (r29)

Minor points of the same review: the constraints set no fanout limit, so each
tie cell feeds at most 16 pins by the floorplan check's own rule (it fails on
a tie of 27 pins); the clock tree step deletes buffers and inverters that drive
nothing, so the spare gates and ties are dont_touch and the gates have no
output net; and even grid points in the centre band fall on the candidate and
directory pairs, so the clusters there are placed by query beside them.

Release 2.0 review
------------------

The spare-cell floorplan and the merged RTL were reviewed as built (r29),
apart from their design, against the requirements, the plan and the
specification. The floorplan check was run on the final DEF, on the
project's faulty copies and on three more faulty copies (a floating spare
clock pin, a spare resized to NAND2x1p5, a missing centre clock gate), and
failed on every faulty copy. The spare map was written and read, and the DEF
was measured for sites, overlaps, halos, blockages, reach by spare type and
routing use over the clusters. No serious fault was found. The register's
reset value, first-pass counting, snapshot timing (the snapshot edge comes at
least four cycles after the last count), clear at segment close, decode of
0x0040 to 0x004D, refused write and the width of its step were worked through
without a fault, as were the survival of every spare to the final DEF, their
legal sites, the cut channel blockages, the tie loads (at most 15 pins), the
steps that leave spare flip-flops out, and the clusters beside the centre
macro pairs, which stand on the macros' outer edges away from their pins.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A spare moved 20 um out of its cluster and left movable passed every
       spare check, since reach is measured to a cluster's mean and the check
       read no placement status.
     - minor
     - The floorplan check requires every spare to be fixed and every
       cluster to lie within 3.5 x 1.08 um.
     - check-floorplan-faults (moved_spare fails at spare places), r29
   * - R2
     - Outside the centre band no register has a spare clock gate within
       45 um; the farthest, in the north band, is 152 um away, and the
       floorplan notes did not say so.
     - minor
     - Not changed: the plan holds a clock gate in the centre band clusters
       only. The floorplan notes give the clock gate's reach, and the
       floorplan check prints the worst register.
     - check-floorplan (note line), r29
   * - R3
     - Text left from release 1.4: the bench top's comment still speaks of the
       patched copy, and row E5 above gave a make target that no longer
       exists as its cover.
     - minor
     - Row E5 names release 1.4's commit. The bench top is left as it is,
       since it may differ from release 1.4's only in its case folder.
     - —

Not checked in the review: the sign-off's verdict (still running then),
whether a mutant that reads the live count in place of the snapshot is
killed, the timing effect of the port register rule in the ECO round, a trial
metal-only edit with the router, the spares' leakage, and LANES other than 2.

Release 2.1 review
------------------

The first-order snp and q/pT variances were reviewed as built at commit
0a1f11b, before the binning fix and the propagator's copy of the material
table, against the specification's Transport block, the RTL of the
propagator, the model and the generated cases. Every register of the new terms was worked by hand at the
extremes of its inputs (the tightest, the q/pT sum at stage 3, needs 33 of its
34 bits), and 336,000 tracks of random, extreme and corner values matched the
model on both propagators in a unit bench of the propagator. The seven-stage
pipeline was traced through segment close, commit, reset and the stage clock
gates, and a commit presented with a segment's first beat took effect for
that beat. Seventeen faulty copies of the propagator each failed at least one
bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The binning unit counted six propagator stages in the records in flight
       to its directory queue, so TPC TREADY was held one entry later than the
       Ingest rule, and a queue that never drained would fill to 16 of 16.
     - minor
     - IN_FLIGHT counts seven stages.
     - a cycle model of the queue (15 of 16 without drain, 10 with it);
       every bench run (r31)
   * - F2
     - The specification still gave release 2.0's cell count and cell area.
     - minor
     - The figures are those of r32.
     - —
   * - F3
     - No case saw a truncated inner shift of the E^2 term, and only limits
       saw the K^2 term's truncations or a signed reading of ev or ms_s, since
       the bench sees the terms only through matches.
     - minor
     - The case first_order holds bins with ms_s and ev of 32,768 and up and a
       segment of pairs one below a code boundary, with E c44 negative.
     - test=align,first_order: each of these faults in the model changes its
       expected output (r31)

Not checked in the review: synthesis, timing, equivalence, the netlist in
simulation, the flow changes of this release, and the bench in the sign-off's
simulator (the faulty copies ran in the four-state simulator only).

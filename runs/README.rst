Runs
====

Each row is one run of the flow or of a sign-off group. Setup figures are at the
SS corner and hold figures the worst of SS and FF, with 5% OCV and the
specification's uncertainty. A record follows for every run that decided
something. ``runs/signoff.csv`` holds the figures of the whole sign-off of r32
(``mancos_tm``, release 2.1) and of the release 1.4 ECO database in r28
(``mancos_tm_eco1``), each written by a sign-off run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01 (:doc:`r01_trial_synthesis`)
     - see record
     - synthesis, LANES 1 to 5
     - -119 (estimate)
     - 
     - 
     - 
     - 
     - 14,381 at LANES = 1
   * - r02 (:doc:`r02_first_placement`)
     - 7cdf52d
     - placement
     - +29.5
     - 0
     - 
     - 0.099 (global placement)
     - 
     - 18,055
   * - r03 (:doc:`r03_bench`)
     - 7cdf52d
     - lock, design, bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - r04 (:doc:`r04_mutants`)
     - b144e04
     - mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05 (:doc:`r05_first_signoff`)
     - 454ff86
     - GDS, whole sign-off
     - -1.65 (flow), -9.1 (sign-off)
     - -0.008 (flow), -0.461 (sign-off)
     - +2.28
     - 0 (global route)
     - 0
     - 20,657
   * - r06 (:doc:`r06_hold_and_ports`)
     - 61555a2
     - GDS, own checks
     - +9.15 (flow)
     - 0
     - +1.68
     - 0 (global route)
     - 0
     - 19,246
   * - r07 (:doc:`r07_eco`)
     - 61555a2 + ECO
     - ECO, partial sign-off
     - +9.10 (flow), pass (sign-off)
     - 0
     - +6.25 (flow), pass (sign-off)
     - 
     - 0
     - 19,302
   * - r08 (:doc:`r08_clock_tree`)
     - 8eec332 + tree change, not kept
     - ECO, partial sign-off
     - +0.15 (flow)
     - 0
     - +4.42 (flow)
     - 
     - 0
     - 19,381
   * - r09 (:doc:`r09_rtl_freeze`)
     - 0c0221e
     - synthesis, function checks, LANES 1 and 2
     - 0 and +1 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 15,017 at LANES = 2
   * - r10 (:doc:`r10_lanes2_layout`)
     - 32a70f5 (whole sign-off); 8b612b2
     - whole sign-off of r07, stopped; ECO at LANES = 2, partial sign-off
     - +0.03 (flow), +4.7 (sign-off)
     - 0
     - +7.98 (flow), +9.4 (sign-off)
     - 0 (global route)
     - 0
     - 21,208
   * - r11 (:doc:`r11_clock_leads`)
     - 5f770db + tree change, not kept
     - ECO
     - +0.93 (flow)
     - 0
     - +6.44 (flow)
     - 
     - 0
     - 20,960
   * - r12 (:doc:`r12_release`)
     - 9f56516
     - GDS, whole sign-off, views, release run
     - +3.83 (flow), +4.3 (sign-off)
     - 0
     - +9.81 (flow), +9.7 (sign-off)
     - 0
     - 0
     - 20,668
   * - r13 (:doc:`r13_release`)
     - 8656620
     - GDS, whole sign-off, views, release run (release 1.1)
     - +3.83 (flow), +4.3 (sign-off)
     - 0
     - +9.81 (flow), +9.7 (sign-off)
     - 0
     - 0
     - 20,668
   * - r14 (:doc:`r14_port_hold`)
     - cb14c10 (flipped south row)
     - ECO, slack check of the sign-off
     - +7.7 (sign-off)
     - 0
     - -1.3 (sign-off, FF)
     - 
     - 
     - 
   * - r15 (:doc:`r15_flip_and_tree`)
     - 2da276b with and without the flip
     - ECO, flipped and unflipped
     - +0.94 and +6.33 (flow)
     - 0
     - +6.14 and +6.03 (flow)
     - 
     - 0
     - 
   * - r16 (:doc:`r16_whole_signoff`)
     - 2c2528f
     - GDS, whole sign-off, views; release run not completed
     - +6.33 (flow), +7.1 (sign-off)
     - 0
     - +6.03 (flow), +2.3 (sign-off)
     - 0
     - 0
     - 20,218
   * - r17 (:doc:`r17_release`)
     - abff502
     - GDS, whole sign-off, views, release run (release 1.2)
     - +4.47 (flow), +10.8 (sign-off)
     - 0
     - +6.10 (flow), +2.0 (sign-off)
     - 0
     - 0
     - 19,929
   * - r18 (:doc:`r18_gate_copy_proof`)
     - abff502
     - equivalence of r17's ECO netlist with 280 copied clock gates
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19 (:doc:`r19_two_step_proof`)
     - abff502
     - two-step equivalence of r18's netlist with 280 copied clock gates
     - 
     - 
     - 
     - 
     - 
     - 
   * - r20 (:doc:`r20_gate_copies_and_hold`)
     - c6dd0c8
     - copied clock gates, macro lead delays, 12 ps hold margins; ECO round and sign-off slack
     - +2.88 (flow), +7.1 (sign-off)
     - 0
     - +8.29 (flow), +8.2 (sign-off)
     - 0
     - 0
     - 20,219
   * - r21 (:doc:`r21_release`)
     - c6dd0c8
     - GDS, whole sign-off (FAIL: timing audit time-out), views; release run not made
     - +2.88 (flow), +7.1 (sign-off)
     - 0
     - +8.29 (flow), +8.2 (sign-off)
     - 0
     - 0
     - 20,219
   * - r22 (:doc:`r22_port_skew`)
     - 9444a14
     - ECO round, two variants of moving late port registers
     - +2.88 (kept), -0.13
     - 0
     - +7.71 (kept), +8.81
     - 0
     - 
     - 
   * - r23 (:doc:`r22_port_skew`)
     - 9444a14
     - GDS, whole sign-off (FAIL: a pending row with nothing under it), project checks
     - +2.88 (flow), +5.6 (sign-off)
     - 0
     - +7.71 (flow), +8.2 (sign-off)
     - 0
     - 0
     - 20,220
   * - r24 (:doc:`r24_clock_power_probe`)
     - 9444a14 with gated subtree roots sized (A), and regions of 90 um (B); not kept
     - ECO round
     - +0.23 (A), +4.22 (B)
     - 0
     - +11.66 (A), +10.84 (B)
     - 0
     - 
     - 
   * - r25 (:doc:`r25_release`)
     - 4d77dfb
     - GDS, whole sign-off (PASS), project checks (pass), views, release run (PASS)
     - +2.88 (flow), +5.6 (sign-off)
     - 0
     - +7.71 (flow), +8.2 (sign-off)
     - 0
     - 0
     - 20,220
   * - r26 (:doc:`r26_eco_first_round`)
     - 785fd34
     - release 1.4 ECO round, frozen check, proof
     - +1.37 (flow); read data +1.4
     - 0
     - +7.71 (flow)
     - 0
     - 0
     - 
   * - r27 (:doc:`r27_eco_review_fixes`)
     - 70266bd
     - release 1.4 ECO round after review, project checks, partial sign-off
     - +1.44 (flow), +6.0 (sign-off)
     - 0
     - +7.71 (flow), +8.6 (sign-off)
     - 0
     - 0
     - 20,290
   * - r28 (:doc:`r28_release_eco1`)
     - 3900d58
     - release 1.3 and 1.4 databases, whole sign-off of each (PASS), project checks (pass), views, release run
     - +1.44 (flow), +6.0 (sign-off)
     - 0
     - +7.71 (flow), +8.6 (sign-off)
     - 0
     - 0
     - 20,290
   * - r29 (:doc:`r29_spares_merged_rtl`)
     - e9682f6 to 74d5a89
     - release 2.0 in the working tree: merged RTL, spare cells, whole sign-off (FAIL on the old record alone), floorplan checks
     - +5.19 (flow), +5.0 (sign-off)
     - 0
     - +6.44 (flow), +5.9 (sign-off)
     - 0
     - 0
     - 20,572
   * - r30 (:doc:`r30_release`)
     - 74d5a89
     - release 2.0 from a clean checkout: make signoff (PASS, ten project checks pass, exit 0), views, release run
     - +5.19 (flow), +5.0 (sign-off)
     - 0
     - +6.44 (flow), +5.9 (sign-off)
     - 0
     - 0
     - 20,572
   * - r31 (:doc:`r31_first_order`)
     - b6ff879 to 42f5537
     - release 2.1 in the working tree: first-order RTL, placement trials, flow fixes, review fixes, partial sign-off
     - +3.30 (flow)
     - 0
     - +8.93 (flow)
     - 0
     - 0
     - 23,330
   * - r32 (:doc:`r32_release`)
     - c324f33
     - release 2.1 from a clean checkout: make signoff (PASS, eight project checks pass and two open on utilization, exit 0), views, release run (PASS)
     - +3.30 (flow), +1.2 (sign-off)
     - 0
     - +8.93 (flow), +7.2 (sign-off)
     - 0
     - 0
     - 23,330

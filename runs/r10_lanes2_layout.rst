Whole sign-off of the r07 layout, and the first layouts at LANES = 2
====================================================================

Whole sign-off of the r07 layout
--------------------------------

``make signoff`` ran from an empty build in a clean clone of commit 32a70f5
(the r07 flow at LANES = 1, the ECO round on its own extraction), with 4 jobs.
The lock check had nothing to compare in that clone (N/A). The run was stopped
after 100 minutes, once it had given the verdicts below, so that the slot was
free for the LANES = 2 design; mutants, drc, routing, goals and record had not
finished.

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - design, size, structure, placement, crossings, grid, equiv, bench, lvs,
       electrical, parasitics, corners, slack, rtl, power, coverage, ir,
       exceptions, constrained, sdc, macros, gatesim
     - pass
   * - antenna, rebuilt, frozen, lock
     - N/A
   * - clocks
     - fail, port skew
   * - routing
     - stopped (its rules step was killed with the run)
   * - mutants, drc, goals, record, faults, levels
     - not finished

The clocks check holds every register on a port path within 5% of the period
(35.45 ps) of the mean clock arrival::

    fail port_skew/func/SS/clk: 0.056367 ns (at most 0.03545),
      u_tpc_prop/index4[10]$_DFFE_PP_/CLK at 0.4182, mean 0.3618

The register is the last flop of a scan chain, so its QN drives scan_out, and it
sits on a late gated branch of the TPC propagator (r08). The scan restitch in
``flow/cts.tcl`` now starts and ends each chain on the nearest flop within 15 ps
of the mean arrival at FF (commit 9f56516). On the next layout the chain ends
lay between -8.5 and +11.5 ps of the mean.

Gate-level simulation ran for 97 of the run's 100 minutes, since it runs every
bench run four times on each netlist.

First layouts at LANES = 2
--------------------------

The flow ran unchanged on the LANES = 2 netlist of r09 and the new outline
(``make route eco eco-gds``, 4 threads, about 10 minutes). Global routing
showed no overflow, the router left no marker, and the floorplan and scan
check, the route check and the bank report passed. The sign-off's slack check
passed at once (setup +2.3 ps, hold +3.0 ps), and its electrical check failed on
one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: its_tvalid

Setup repair at placement had taken out the buffer that ``buffer_ports`` put on
its_tvalid. ``flow/place.tcl`` now holds every port net, which keeps the buffers
in place while they can still be sized, and stops the stage if a read or driven
port has lost its buffer. Without the hold that check stops placement on 14
ports (its_tvalid, its_tdata[481] and match_tdata bits among them). With it,
the electrical check passed (commit 8b612b2).

.. list-table::
   :header-rows: 1

   * - Figure (7_eco)
     - First layout
     - Port nets held
   * - Flow setup / hold WNS
     - +0.08 / +6.78 ps
     - +0.03 / +7.98 ps
   * - Sign-off setup / hold (slack check)
     - +2.3 / +3.0 ps
     - +4.7 / +9.4 ps
   * - Sign-off electrical
     - fail (its_tvalid)
     - pass
   * - Design area, utilization
     - 
     - 73,876 um2, 60%
   * - SLVT share
     - 14.7%
     - 
   * - Bank read latency, worst bank-to-lane segment
     - 5 cycles, +92.7 ps (bank 24, edges 3 to 4)
     - 
   * - Macros outside a clock lead of 40 to 60 ps
     - 4 (ITS stores 0 and 1, candidate store 0, bank 3 of group 3)
     - 

The whole sign-off of this design is run r12.

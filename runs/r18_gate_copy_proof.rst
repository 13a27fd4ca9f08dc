Copied clock gates and the equivalence proof
============================================

Copying each wide clock gate once for each region of its registers tightened
the tree in r11 and r15, but the project's proof of the routed netlist ended
without an answer both times, so the copies were not kept. This run asked, on
the release 1.2 layout and before any copy goes back into the flow, whether
some setting of the proof decides such a netlist, and whether the sign-off's
own equivalence check accepts it.

The netlist
-----------

A layout session read the ECO database of r17 (commit abff502) and copied 280
of its 320 clock gates. For each gate, the gated net was followed through lone
tree buffers to the first net with two or more loads, and the loads east of
their median x were moved to a copy of the gate at the gate's place, on the
same clock, enable and test-enable nets. The netlist and the DEF were written
from that database. Nothing was placed, routed or timed again, since only the
proof was judged::

   read_db build/mancos_tm/7_eco.odb
   set block [ord::get_db_block]

   proc input_loads {net driver} {
     set loads {}
     foreach iterm [$net getITerms] {
       if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $driver} {
         lappend loads $iterm
       }
     }
     return $loads
   }

   foreach inst [$block getInsts] {
     if {![string match ICG* [[$inst getMaster] getName]]} {
       continue
     }

     # Find the first gated net that fans out
     set net [[$inst findITerm GCLK] getNet]
     set loads [input_loads $net $inst]
     while {[llength $loads] == 1 &&
            [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
       set buffer [[lindex $loads 0] getInst]
       set net [[$buffer findITerm Y] getNet]
       set loads [input_loads $net $buffer]
     }
     if {[llength $loads] < 2} {
       continue
     }

     # Move the eastern half of its loads to a copy of the gate
     set sorted [lsort -command {apply {{a b} {
       expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
     set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
     $copy setLocation {*}[$inst getLocation]
     $copy setOrient [$inst getOrient]
     $copy setPlacementStatus PLACED
     foreach pin {CLK ENA SE} {
       [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
     }
     set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
     $copy_net setSigType CLOCK
     [$copy findITerm GCLK] connect $copy_net
     foreach iterm [lrange $sorted [expr {[llength $sorted] / 2}] end] {
       $iterm disconnect
       $iterm connect $copy_net
     }
   }

   write_def build/mancos_tm/7_eco.def
   write_verilog build/mancos_tm/7_eco.v

Results
-------

The sign-off's equivalence check passed the copied netlist::

   PASS  equiv        6 of 6 items passed, 100 s
           note: compared only with scan_en = 0

The project's proof (``make equiv`` on the copied netlist) and six other
settings of its job gave no answer. The settings and the verdicts are kept in
``tools/logs/r18_equiv.txt``. Each run had 4 threads, except the two runs of
the copied netlist that start from the reset, which had 8.

.. list-table::
   :header-rows: 1

   * - Claim of the proof
     - Netlist
     - Verdict
     - Time
     - Registers without a partner
   * - From the first cycle, registers free (the project's job)
     - copied
     - no answer
     - 10 min
     - 12,089
   * - The same, with copies of a clock gate allowed
     - copied
     - no answer
     - 9 min
     - 12,089
   * - The same, with clock gates read as enables
     - copied
     - no answer
     - 9 min
     - 12,089
   * - Alike after the first few cycles
     - copied
     - no answer
     - 10 min
     - 12,089
   * - Both from the reset, both resets held 8 cycles
     - copied
     - no answer, 1,800 s budget used up
     - 24 min
     - 12,089
   * - The same, registers without a reset free after it
     - copied
     - no answer, budget used up
     - 23 min
     - 12,089
   * - Registers paired one to one, copies of a clock gate allowed
     - copied
     - no answer
     - 1.5 min
     - 50,177 (paired by name)
   * - Both from the reset, registers without a reset free after it
     - r17, not copied
     - equivalent
     - 0.5 min
     - 

The same 12,089 registers were left without a partner under every setting that
lets registers be paired by behaviour, and the setting that proves the netlist
without copies in 30 s ran out of time on the copied one. The proof therefore
finds no relation between a copy's latch and the original gate's, whatever it
assumes about power-up, and the registers behind such a pair stay unpaired.
On the 16-register case of r15, settings that start from the reset or skip
the first cycles did decide, but at full size neither does.

Decision
--------

The sign-off would accept copied gates, but the project's proof cannot decide
them with any setting tried, and an undecided proof is a failure. No copies
are built, and the clock tree, register skew and hold cells of release 1.2
stand (63.0 ps at SS, 5,406 hold cells, r17).

Not done
--------

The copied netlist was not timed, routed or given to any other sign-off
check. Hints that name each copy's original gate were not tried, nor was
another equivalence tool.

# Clock tree

read_db $::env(BUILD_DIR)/3_3_place.odb
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] clock_leads.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Estimate clock wires on M5
# The platform's clock value is 51 ohm/um against 19 on M5, where the tree is
# routed, and the builder would size and balance the tree for the higher value.
set_wire_rc -clock -layer M5

# Find the clock gate in front of each macro
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate NULL
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: no clock gate drives the clock of [$inst getName]"
  }
  lappend macro_gates [list $inst $gate]
}
puts "cts: [llength $macro_gates] macros, each behind its own clock gate"

# Take the macro clock gates off the clock
# The tree builder would put every macro on one macro tree of its own, far
# ahead of or behind the registers, so the gates are hung on the register tree
# once it is built.
foreach pair $macro_gates {
  [[lindex $pair 1] findITerm CLK] disconnect
}

# Drive each macro clock pin from a buffer at the pin
# A macro clock pin takes 25 fF, which gives the ICGx2 gate 160 ps of slew at
# SS. The buffer keeps the macro clock edge sharp and the gate's delay short.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach pair $macro_gates {
  lassign $pair macro gate
  set macro_pin [$macro findITerm clk]
  set macro_net [$macro_pin getNet]
  set gate_net [odb::dbNet_create $block macro_clock_$index]
  $gate_net setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_driver_$index]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $macro_net
  dict set macro_driver [$macro getName] $buffer
  set box [$macro_pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "cts: $index macro clock drivers placed"

# Helpers for places and pins
proc sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {point points} {
  lassign $point x y
  set nearest 1e9
  foreach other $points {
    lassign $other u v
    set nearest [expr {min($nearest, abs($x - $u) + abs($y - $v))}]
  }
  return $nearest
}

# Copy each wide clock gate once for each region of its registers
# The tree builder balances a gate's clock pin and not the branch behind it,
# and ran one wide gate's branch down a bank channel and back up (r11). A gate
# with more than 64 loads over more than 60 um is split along the longer side
# of its loads at their median until every region is at most 60 um across. The
# gate keeps the region nearest to it, and each other region gets a copy placed
# amid it, on the gate's clock, enable and test enable, named after the gate.
set copy_least_loads 64
set copy_region_span 60.0

proc span {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_regions {points} {
  lassign [span $points] width height
  if {max($width, $height) <= $::copy_region_span || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_regions [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_regions [lrange $sorted $half end]]]
}

set macro_gate_names {}
foreach pair $macro_gates {
  dict set macro_gate_names [[lindex $pair 1] getName] 1
}

set copied_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $macro_gate_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  lassign [span $points] width height
  if {[llength $points] <= $copy_least_loads || max($width, $height) <= $copy_region_span} {
    continue
  }

  # Keep the region nearest the gate on the gate itself
  set regions [split_regions $points]
  set gate_point [centre $inst]
  set nearest [lindex [lsort -real -index 0 [lmap region $regions {
    list [distance $gate_point [lmap point $region {lrange $point 1 2}]] $region}]] 0 1]
  set index 0
  foreach region $regions {
    if {$region eq $nearest} {
      continue
    }
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach point $region {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $region]
    $copy setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  incr copied_gates
}
global_connect
detailed_placement
puts "cts: $copied_gates wide clock gates copied by region, $gate_copies copies placed"

# Build the trees
# Below about 50 ps the builder spends the skew bound on its routing reserve
# and skews on purpose, which gave a longer tree and no tighter one, so the
# bound is 60 ps. The tree has no inverters, so that every tree net carries
# the rising edge and can take a macro clock gate.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 60 \
  -no_inverters

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Find the registers that drive each macro's inputs
set macro_drivers [macro_input_registers]

# Collect the nets of the ungated clk tree with their latency
# A gate may only hang where the clock has passed through buffers alone.
proc clk_tree_nets {} {
  set found {}
  set queue [list [[$::block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver NULL
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $::hung_gates [$inst getName]]} {
        continue
      }
      lappend points [centre $inst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next != "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$driver == "NULL"} {
      set latency [rise_latency [get_ports clk]]
    } else {
      set latency [rise_latency [sta_pin $driver]]
    }
    if {$latency ne ""} {
      lappend found [list $net $latency $points]
    }
  }
  return $found
}

proc nearest_point {point points} {
  lassign $point x y
  set best $point
  set nearest 1e9
  foreach other $points {
    lassign $other u v
    set far [expr {abs($x - $u) + abs($y - $v)}]
    if {$far < $nearest} {
      set nearest $far
      set best $other
    }
  }
  return $best
}

proc reconnect {iterm net} {
  if {[$iterm getNet] == $net} {
    return
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  if {$net != "NULL"} {
    $iterm connect $net
  }
}

# Hang a gate on a tree net, straight or through its tap buffer at the net
proc hang_gate {name choice} {
  lassign $choice net mode point
  set gate_pin [[dict get $::macro_gate $name] findITerm CLK]
  set tap [dict get $::macro_tap $name]
  if {$mode eq "direct"} {
    reconnect [$tap findITerm A] NULL
    reconnect $gate_pin $net
  } else {
    reconnect [$tap findITerm A] $net
    reconnect $gate_pin [[$tap findITerm Y] getNet]
    lassign $point x y
    $tap setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  }
}

# List the ways to hang a gate that come nearest the wanted latency at its clock pin
# At FF straight wire is priced at 0.002 ps/um2 of its length squared, and is
# taken only up to 40 um. A tap buffer at the tree net is taken as 15 ps and
# then 0.12 ps/um to the gate. Measured offsets correct both later.
proc candidates {nets point wanted offsets count} {
  set ranked {}
  foreach item $nets {
    lassign $item net latency points
    set far [distance $point $points]
    if {$far <= 40} {
      set arrival [expr {$latency + 0.002 * $far * $far}]
      set error [expr {abs($arrival + [dict get $offsets direct] - $wanted)}]
      lappend ranked [list [expr {$error + 0.02 * $far}] [list $net direct {} $arrival]]
    }
    if {$far <= 200} {
      set arrival [expr {$latency + 15.0 + 0.12 * $far}]
      set error [expr {abs($arrival + [dict get $offsets tap] - $wanted)}]
      lappend ranked [list [expr {$error + 0.02 * $far}] \
        [list $net tap [nearest_point $point $points] $arrival]]
    }
  }
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Measure each macro's lead on the registers that drive it
proc measure_leads {} {
  estimate_parasitics -placement
  set leads {}
  foreach pair $::macro_gates {
    lassign $pair macro gate
    set name [$macro getName]
    set drivers [mean_latency [dict get $::macro_drivers $name]]
    set clock [rise_latency [[sta::find_instance $name] find_pin clk]]
    set gate_clock [rise_latency [[sta::find_instance [$gate getName]] find_pin CLK]]
    dict set leads $name [list $drivers $clock [expr {$drivers - $clock}] [expr {$clock - $gate_clock}] $gate_clock]
  }
  return $leads
}

proc best_trial {trials} {
  set best ""
  set best_error 1e9
  foreach {choice lead} $trials {
    set error [expr {abs($lead - $::lead_aim)}]
    if {$error < $best_error} {
      set best_error $error
      set best $choice
    }
  }
  return $best
}

# Hang the macro clock gates on the register tree
# Each macro clock must lead the registers that drive its inputs by 40 to 60 ps
# at FF to cover the macro's 50 ps of hold there, and the aim is 50 ps. Few tree nets
# of the right latency come near the bank rows, so a gate may also hang on a
# farther net through a tap buffer placed at that net, which keeps the long
# wire off the tree. Gates try their likeliest ways all at once and keep the
# best; the sizes of the tap buffer and driver then trim the lead.
set lead_aim 50.0
set lead_min 40.0
set lead_max 60.0
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hung_gates {}
set index 0
foreach pair $macro_gates {
  lassign $pair macro gate
  set name [$macro getName]
  set tap [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  set tap_net [odb::dbNet_create $block macro_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  lassign [centre $gate] x y
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
  dict set macro_gate $name $gate
  dict set macro_tap $name $tap
  dict set hung_gates [$gate getName] 1
  dict set hung_gates [$tap getName] 1
  incr index
}
global_connect

# Measure the delay behind the gate on a first, near net
set tree_nets [clk_tree_nets]
foreach pair $macro_gates {
  lassign $pair macro gate
  set point [centre $gate]
  hang_gate [$macro getName] [list [lindex [lindex [lsort -real -index 0 [lmap item $tree_nets \
    {list [distance $point [lindex $item 2]] [lindex $item 0]}]] 0] 1] direct {}]
}
set leads [measure_leads]

# Try six ways for every gate that is more than 5 ps off, in up to eight rounds
# Each round corrects the estimates of a gate by what its last way measured.
# Taps load the tree nets, so the leads of other macros move a little with
# each round, and the round that leaves the fewest gates off is kept.
set best {}
set offsets {}
foreach pair $macro_gates {
  set name [[lindex $pair 0] getName]
  dict set offsets $name {direct 0.0 tap 0.0}
}
set kept_off 1000
set kept {}
for {set round 1} {$round <= 8} {incr round} {
  set tree_nets [clk_tree_nets]
  set choices {}
  foreach pair $macro_gates {
    lassign $pair macro gate
    set name [$macro getName]
    lassign [dict get $leads $name] drivers clock lead behind gate_clock
    if {[dict exists $best $name] && abs($lead - $lead_aim) <= 5.0} {
      continue
    }
    set wanted [expr {$drivers - $lead_aim - $behind}]
    dict set choices $name [candidates $tree_nets [centre $gate] $wanted [dict get $offsets $name] 6]
  }
  if {![dict size $choices]} {
    break
  }
  for {set trial 0} {$trial < 6} {incr trial} {
    dict for {name list} $choices {
      hang_gate $name [lindex $list [expr {min($trial, [llength $list] - 1)}]]
    }
    set leads [measure_leads]
    dict for {name list} $choices {
      set choice [lindex $list [expr {min($trial, [llength $list] - 1)}]]
      lassign [dict get $leads $name] drivers clock lead behind gate_clock
      dict set offsets $name [lindex $choice 1] [expr {$gate_clock - [lindex $choice 3]}]
      if {![dict exists $best $name] || abs($lead - $lead_aim) < abs([lindex [dict get $best $name] 1] - $lead_aim)} {
        dict set best $name [list $choice $lead]
      }
    }
  }
  dict for {name item} $best {
    hang_gate $name [lindex $item 0]
  }
  set leads [measure_leads]
  set off 0
  dict for {name item} $best {
    set lead [lindex [dict get $leads $name] 2]
    dict set best $name [list [lindex $item 0] $lead]
    if {abs($lead - $lead_aim) > 5.0} {
      incr off
    }
  }
  puts "cts: round $round tried [dict size $choices] gates, $off more than 5 ps off the aim"
  if {$off < $kept_off} {
    set kept_off $off
    set kept $best
  }
}
dict for {name item} $kept {
  hang_gate $name [lindex $item 0]
}

# Trim the leads by the size of each tap buffer, then of each driver
proc trim_sizes {cells sizes} {
  set trials {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    dict for {name cell} $cells {
      $cell swapMaster $master
    }
    set leads [measure_leads]
    dict for {name cell} $cells {
      dict lappend trials $name $master [lindex [dict get $leads $name] 2]
    }
  }
  dict for {name cell} $cells {
    $cell swapMaster [best_trial [dict get $trials $name]]
  }
}

set used_taps {}
dict for {name tap} $macro_tap {
  if {[[$tap findITerm A] getNet] != "NULL"} {
    dict set used_taps $name $tap
  }
}
trim_sizes $used_taps {BUFx16f BUFx12 BUFx8 BUFx5}
trim_sizes $macro_driver {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5}

# Delay the input registers of the macros that still lag
# No tree net within reach of the corner banks arrives early enough, and relays
# from the root buffer or the clock input arrived no earlier or drifted in
# routing (r20). The clock gate or leaf buffer ahead of each lagging macro's
# input registers takes one BUFx2 stage a pass until the lead is 4 ps inside
# the window, and a macro that then leads by too much takes a stage ahead of
# its own gate. The delayed registers arrive later than the rest and set the
# register skew. The ECO round corrects what routing moves.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_prefix clock_delay
set delay_index 0
set delay_cells {}
for {set pass 0} {$pass < 8} {incr pass} {
  set leads [measure_leads]
  set roots {}
  set late_gates 0
  foreach pair $macro_gates {
    lassign $pair macro gate
    set name [$macro getName]
    set lead [lindex [dict get $leads $name] 2]
    if {$lead > $lead_max - 4.0} {
      delay_branch [$gate findITerm CLK] 1
      incr late_gates
      continue
    }
    if {$lead >= $lead_min + 4.0} {
      continue
    }
    foreach pin [dict get $macro_drivers $name] {
      set root [branch_root $pin]
      if {$root eq ""} {
        continue
      }
      dict set roots "[[$root getInst] getName]/[[$root getMTerm] getName]" $root
    }
  }
  if {![dict size $roots] && !$late_gates} {
    break
  }
  dict for {key root} $roots {
    delay_branch $root 1
  }
  puts "cts: pass [expr {$pass + 1}] delayed [dict size $roots] register branches ahead of lagging macros\
    and $late_gates gates of leading macros"
}
if {[llength $delay_cells]} {
  detailed_placement
  global_connect
}

# Remove the tap buffers that are not used
set taps 0
set tapped {}
dict for {name tap} $macro_tap {
  dict set tapped $name [expr {[[$tap findITerm A] getNet] != "NULL"}]
  if {![dict get $tapped $name]} {
    set tap_net [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  } else {
    incr taps
  }
}
detailed_placement
global_connect

set outside [report_macro_leads $reports/4_cts_macro_clocks_tree.rpt $macro_drivers $lead_min $lead_max]
puts "cts: $taps macro clock gates hang on tap buffers, $outside macros outside a lead of $lead_min to $lead_max ps"

# Keep the macro clock cells through repair
set macro_clock_cells {}
foreach pair $macro_gates {
  set name [[lindex $pair 0] getName]
  lappend macro_clock_cells [get_full_name [sta::find_instance [[dict get $macro_driver $name] getName]]]
  if {[dict get $tapped $name]} {
    lappend macro_clock_cells [get_full_name [sta::find_instance [[dict get $macro_tap $name] getName]]]
  }
}
foreach cell $delay_cells {
  lappend macro_clock_cells [get_full_name [sta::find_instance [$cell getName]]]
}
set_dont_touch [get_cells $macro_clock_cells]

# Report the tree
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_cts -out_file $reports/4_cts_tree.rpt

# Restitch the scan chains along the tree
# Chains stitched by place join registers on far branches of the tree, and a
# QN to SI link has no logic to absorb their skew and derates. Only SI pins
# and scan ports move, and chain 15 keeps ring_clk.
proc scan_leaves {port} {
  set leaves {}
  set queue [list [list [[$::block findBTerm $port] getNet] [dict create]]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net above
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks [list $inst {*}[centre $inst]]
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      if {[$output getNet] != "NULL"} {
        set latency [rise_latency [sta_pin $output] $port]
        lappend queue [list [$output getNet] [dict merge $above [dict create [$output getNet] $latency]]]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set latency [rise_latency [sta_pin [[lindex $sinks 0 0] findITerm CLK]] $port]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    lappend leaves [list $latency [expr {$sum_x / $count}] [expr {$sum_y / $count}] $sinks $net $above]
  }
  return $leaves
}

# Estimate the hold skew of a link between two leaves
# The SDC derates the capture clock late and the launch clock early by 5%,
# and only the branch that both share is taken back.
proc hold_skew {from to} {
  lassign $from from_latency - - - from_net from_above
  lassign $to to_latency - - - to_net to_above
  set shared 0.0
  if {$from_net == $to_net} {
    set shared [expr {min($from_latency, $to_latency)}]
  } else {
    dict for {net latency} $to_above {
      if {[dict exists $from_above $net] && $latency > $shared} {
        set shared $latency
      }
    }
  }
  return [expr {$to_latency - $from_latency + 0.05 * ($from_latency + $to_latency - 2.0 * $shared)}]
}

# Walk the leaves nearest first, then the flops of each leaf
proc leaf_order {leaves x y} {
  set order {}
  set current ""
  set over 0
  while {[llength $leaves]} {
    set best 0
    set best_cost 1e18
    set index 0
    foreach leaf $leaves {
      set cost [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
      if {$cost < $best_cost && $current ne ""} {
        set excess [expr {max(0.0, [hold_skew $current $leaf] - $::link_skew_bound)}]
        set cost [expr {$cost + $::link_skew_price * $excess}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set leaf [lindex $leaves $best]
    set leaves [lreplace $leaves $best $best]
    if {$current ne "" && [hold_skew $current $leaf] > $::link_skew_bound} {
      incr over
    }
    set current $leaf
    set sinks [lindex $leaf 3]
    while {[llength $sinks]} {
      set nearest 0
      set nearest_far 1e18
      set index 0
      foreach sink $sinks {
        set far [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
        if {$far < $nearest_far} {
          set nearest_far $far
          set nearest $index
        }
        incr index
      }
      lassign [lindex $sinks $nearest] inst x y
      set sinks [lreplace $sinks $nearest $nearest]
      lappend order [list $inst $x $y [lindex $leaf 0]]
    }
  }
  return [list $order $over]
}

# Collect the scan flops on the leaves of each clock
# Spare flip-flops (spare_*) have their clock tied and hang on no leaf.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "cts: $spare_flops spare flip-flops left out of the chains"
set domains {}
set found 0
foreach port {clk ring_clk} {
  set leaves [scan_leaves $port]
  set count 0
  foreach leaf $leaves {
    incr count [llength [lindex $leaf 3]]
  }
  dict set domains $port [list $count $leaves]
  incr found $count
  puts "cts: $count scan flops on [llength $leaves] leaves of $port"
}
if {$found != $scan_flops} {
  error "cts: [expr {$scan_flops - $found}] of $scan_flops scan flops hang on no leaf of clk or ring_clk"
}

# Share the chains between the clocks as at stitching
set chain_count $::env(SCAN_CHAINS)
set shares {}
set given 0
foreach port [dict keys $domains] {
  set share [expr {max(1, round(double($chain_count) * [lindex [dict get $domains $port] 0] / $found))}]
  dict set shares $port $share
  incr given $share
}
set by_size [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::domains $b] 0] - [lindex [dict get $::domains $a] 0]}}}} [dict keys $domains]]
dict incr shares [lindex $by_size 0] [expr {$chain_count - $given}]

# Start each walk at the middle of the scan ports
set start_x 0.0
set start_y 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set start_x [expr {$start_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / $chain_count}]
  set start_y [expr {$start_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / $chain_count}]
}

# Cut each walk into chains of equal length
# A link whose clocks arrive together has about 14 ps of hold slack at FF.
# The bound leaves the 6 ps margin and some estimate error inside that, and
# each ps over it is priced as 10 um of scan wire.
set link_skew_bound 4.0
set link_skew_price 10.0

# Keep the ends of a chain near the mean clock arrival
# The first and last flop of a chain sit on port paths, which the sign-off
# holds within 5% of the period (35 ps) of the mean arrival at every corner. A
# flop of a late gated branch there missed by 21 ps at SS, so each end takes the
# nearest flop of its chain within 15 ps at FF, which keeps about 16 ps at SS.
set end_bound 15.0
proc chain_ends {flops mean} {
  foreach end {0 end} {
    set index [expr {$end eq "end" ? [llength $flops] - 1 : 0}]
    set step [expr {$end eq "end" ? -1 : 1}]
    set found -1
    for {set k $index} {$k >= 0 && $k < [llength $flops]} {incr k $step} {
      if {abs([lindex $flops $k 3] - $mean) <= $::end_bound} {
        set found $k
        break
      }
    }
    if {$found < 0} {
      error "cts: no flop of a chain lies within $::end_bound ps of the mean arrival"
    }
    set flop [lindex $flops $found]
    set flops [lreplace $flops $found $found]
    if {$end eq "end"} {
      lappend flops $flop
    } else {
      set flops [linsert $flops 0 $flop]
    }
  }
  return $flops
}
# Cut a walk into chains of about equal length, each with two flops for its ends
# A stretch of the walk whose clocks all arrive late, such as the north band,
# can hold no flop near the mean. Such a chain then takes over the walk next to
# it up to its second flop near the mean, and its neighbour gives that up.
proc chain_cuts {order share mean} {
  set count [llength $order]
  set near_before [list 0]
  set total 0
  foreach flop $order {
    if {abs([lindex $flop 3] - $mean) <= $::end_bound} {
      incr total
    }
    lappend near_before $total
  }
  set cuts {}
  for {set part 0} {$part <= $share} {incr part} {
    lappend cuts [expr {$part * $count / $share}]
  }
  for {set part 0} {$part < $share} {incr part} {
    set first [lindex $cuts $part]
    set last [lindex $cuts [expr {$part + 1}]]
    while {[lindex $near_before $last] - [lindex $near_before $first] < 2} {
      if {$part < $share - 1 && $last < [lindex $cuts [expr {$part + 2}]] - 1} {
        incr last
        lset cuts [expr {$part + 1}] $last
      } elseif {$part > 0 && $first > [lindex $cuts [expr {$part - 1}]] + 1} {
        incr first -1
        lset cuts $part $first
      } else {
        error "cts: chain $part finds no two flops within $::end_bound ps of the mean arrival"
      }
    }
  }
  set ranges {}
  for {set part 0} {$part < $share} {incr part} {
    lappend ranges [lindex $cuts $part] [expr {[lindex $cuts [expr {$part + 1}]] - 1}]
  }
  return $ranges
}

set chains {}
foreach port $by_size {
  lassign [dict get $domains $port] count leaves
  lassign [leaf_order $leaves $start_x $start_y] order over
  set share [dict get $shares $port]
  puts "cts: $port walk has $over of [llength $leaves] leaf steps over $link_skew_bound ps of hold skew"
  set mean 0.0
  foreach flop $order {
    set mean [expr {$mean + [lindex $flop 3] / $count}]
  }
  dict set means $port $mean
  foreach {first last} [chain_cuts $order $share $mean] {
    lappend chains [list $port [chain_ends [lrange $order $first $last] $mean]]
  }
}

# Find the net behind a scan input's port buffer
proc scan_in_net {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# Link SI to the previous QN and list the chains
# The port buffers of scan_in and scan_out stay, and take the new chain ends.
set report [open $reports/scan_chains.txt w]
puts $report "# chain position instance clock (position 0 is next to scan_in, names without escapes, every SDFH stage inverts)"
set index 0
foreach chain $chains {
  lassign $chain port flops
  set previous [scan_in_net $index]
  set position 0
  set length 0.0
  foreach flop $flops {
    lassign $flop inst x y
    reconnect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$position > 0} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
    puts $report "$index $position [string map {\\ {}} [$inst getName]] $port"
    incr position
  }
  if {[string match *sync_stage* [$inst getName]]} {
    error "cts: chain $index ends on a synchronizer stage"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    reconnect [[$driver getInst] findITerm A] $previous
  } elseif {[$scan_out getNet] != $previous} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  set ends [list [expr {[lindex $flops 0 3] - [dict get $means $port]}] [expr {[lindex $flops end 3] - [dict get $means $port]}]]
  puts [format "cts: chain %2d on %-8s %5d flops, %7.0f um between stages, ends %+.1f and %+.1f ps off the mean" \
    $index $port $position $length {*}$ends]
  incr index
}
close $report

# Remove buffers left driving nothing
# Placement buffered some QN nets and scan port nets for their SI loads, and
# those buffers now drive nothing.
set removed 0
set more 1
while {$more} {
  set more 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net == "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set more 1
  }
}
puts "cts: [llength $chains] scan chains restitched, $removed buffers without loads removed"

# Choose the port reference pin again on the finished tree
# The SDC was read right after the tree was built, before the gate rounds,
# the restitching and any wire estimate, and the register it took as the mean
# clock arrival lay 9 ps under the mean at FF once the wires were estimated.
# The hold repair then padded every input by that much (r14).
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Repair setup with the built tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# Repair hold
# The SDC already holds the sign-off's 8 ps of hold uncertainty and its
# derates, the macros' 10% included, so the margin covers only the estimate.
# Endpoints lost up to 7 ps from the global routes to extraction (1 in 100),
# so every endpoint, macro inputs too, keeps 6 ps. Ends that already meet the
# margin get no padding.
estimate_parasitics -placement
repair_hold -hold_margin 6.0 -hold_missed_only
detailed_placement
global_connect
check_placement -verbose

# Report
estimate_parasitics -placement
set outside [report_macro_leads $reports/4_cts_macro_clocks.rpt $macro_drivers $lead_min $lead_max]
puts "cts: after repair $outside macros outside a lead of $lead_min to $lead_max ps"
set latencies {}
foreach pin [register_clock_pins -rise_clock clk] {
  set latency [rise_latency $pin]
  if {$latency ne ""} {
    lappend latencies $latency
  }
}
set latencies [lsort -real $latencies]
puts [format "cts: %d clk registers, latency %.1f to %.1f ps, skew %.1f ps at the hold corner" \
  [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
  [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt

write_db $::env(BUILD_DIR)/4_cts.odb

# Functional ECO on the routed database

set flow_dir [file join [file dirname [info script]] .. flow]
read_db $::env(ECO_BASE_DB)
source [file join $flow_dir platform.tcl]
source [file join $flow_dir clock_leads.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(BUILD_DIR)
set prefix eco1
set_routing_layers -signal M2-M7 -clock M4-M7

source $::env(ECO_PATCH)
puts "eco1: [llength [dict get $patch registers]] registers and gates, [llength [dict get $patch cells]] cells,\
  [llength [dict get $patch reconnect]] register inputs to reconnect"

# Database names escape the hierarchy and bit selects of flat netlist names
proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net == "NULL"} {
    error "eco1: no net $name in the base"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst == "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst == "NULL"} {
    error "eco1: no instance $name in the base"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {master} {
  return [regexp {^BUF} $master]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [$master getName]]
}

# Nets reached from a net through buffers, the net itself first
proc buffer_tree {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Record each cell's place and master and each net's pins
proc cell_states {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $found
}

proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Read the base's extraction, which new and changed nets lack until they are routed
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# Record the base's clock latency at every register at SS
proc clock_latencies {} {
  set found {}
  foreach pin [register_clock_pins] {
    set latency [rise_latency_at 0 $pin]
    if {$latency ne ""} {
      dict set found [get_full_name $pin] $latency
    }
  }
  return $found
}
set latencies_before [clock_latencies]

remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# Create the new nets
set new_nets {}
foreach name [dict get $patch nets] {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

# Resolve a reference of the patch to a net; base nets are refined to a buffered copy later
set ties 0
proc reference_net {reference} {
  if {[dict exists $reference new]} {
    return [dict get $::new_nets [dict get $reference new]]
  }
  if {[dict exists $reference base]} {
    return [find_net [dict get $reference base]]
  }
  set value [dict get $reference constant]
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set tie [odb::dbInst_create $::block $master "${::prefix}_tie_$::ties"]
  set net [odb::dbNet_create $::block "${::prefix}_tie_net_$::ties"]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  incr ::ties
  return $net
}

# Create the copied gates
set new_cells {}
set base_loads {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master == "NULL"} {
    error "eco1: no cell [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    if {[dict exists $reference base]} {
      lappend base_loads [list $inst $pin $net]
    }
  }
  lappend new_cells $inst
}

# Create the new registers as scan flops, and the new clock gates
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
set new_gates {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set synthesized [dict get $register master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $synthesized -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  } elseif {[string match ICG* $synthesized]} {
    set master [$db findMaster $synthesized]
  } else {
    error "eco1: register $name of cell $synthesized has no scan twin"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  dict for {pin reference} [dict get $register pins] {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    if {[dict exists $reference base]} {
      lappend base_loads [list $inst $pin $net]
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set output [$inst findITerm [expr {[string match ICG* $synthesized] ? "GCLK" : "QN"}]]
  if {[$output getNet] == "NULL"} {
    $output connect [odb::dbNet_create $block "${prefix}_open_[llength $new_cells]"]
  }
  lappend base_loads [list $inst SE $scan_enable]
  if {[string match ICG* $synthesized]} {
    lappend new_gates [list $inst [dict get $register clock]]
  } else {
    lappend new_flops [list $inst [dict get $register clock]]
  }
  lappend new_cells $inst
}
puts "eco1: [llength $new_cells] cells created, $ties ties"

# Reconnect the changed register inputs
set old_nets {}
set reconnected {}
foreach change [dict get $patch reconnect] {
  set inst [find_inst [dict get $change instance]]
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  set net [reference_net [dict get $change net]]
  $iterm connect $net
  if {[dict exists [dict get $change net] base]} {
    lappend base_loads [list $inst [dict get $change pin] $net]
  }
  lappend old_nets [$old getName]
  lappend reconnected [$inst getName]
}

# Remove the gates that no longer drive anything
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver == "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[is_register $master] || [$master getType] ne "CORE"} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
      set busy 1
    } elseif {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$busy} {
    continue
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "eco1: [llength $reconnected] register inputs reconnected, [llength $removed] dead cells removed"

# Place each new cell at the mean of its placed neighbours
proc neighbour_mean {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net == $::scan_enable} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set round 0} {$round < 4} {incr round} {
  set places {}
  foreach inst $new_cells {
    set mean [neighbour_mean $inst]
    if {[llength $mean]} {
      lappend places [list $inst $mean]
    }
  }
  foreach entry $places {
    lassign $entry inst mean
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

# Move each new load of a buffered base net onto the copy nearest to it
set moved_loads 0
foreach load $base_loads {
  lassign $load inst pin net
  set tree [buffer_tree $net]
  if {[llength $tree] < 2} {
    continue
  }
  set here [centre $inst]
  set best $net
  set best_distance ""
  foreach candidate $tree {
    set driver [$candidate getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set gap [distance [centre [$driver getInst]] $here]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  if {$best != $net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $best
    incr moved_loads
  }
}
puts "eco1: $moved_loads new loads moved onto nearer buffered copies of their nets"

# Put the new loads of a loaded base gate behind a buffer of their own
# Hung straight on the base nets, the copied cones took the inverter of a
# read select from 5 to 17 loads, and the base read paths through it lost
# 47 ps; the repair may not resize base cells.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_SL]
set isolated 0
set by_net {}
foreach load $base_loads {
  lassign $load inst pin
  set net [[$inst findITerm $pin] getNet]
  if {$net != "NULL"} {
    dict lappend by_net [$net getName] [$inst findITerm $pin]
  }
}
dict for {name iterms} $by_net {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {CLOCK POWER GROUND} ||
      $net == $scan_enable} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[is_register $driver_master] || [dict exists $new_names [[$driver getInst] getName]]} {
    continue
  }
  set old_loads [expr {[llength [$net getITerms]] - 1 - [llength $iterms]}]
  if {[llength $iterms] < 2 && $old_loads + [llength $iterms] <= 6} {
    continue
  }
  set buffer [odb::dbInst_create $block $isolation_master "${prefix}_isolate_$isolated"]
  set output [odb::dbNet_create $block "${prefix}_isolate_net_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
  incr isolated
}
puts "eco1: $isolated base nets give their new loads a buffer of their own"

# Clock nets that drive flops or gates, by their source
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set name [$inst getName]
      regsub {_copy_\d+$} $name {} name
      return "gate:[string map {\\ {}} $name]"
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaf_nets {}
set gate_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set source [clock_source $net]
  if {$source eq ""} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    dict set gate_nets $source [$net getName] $net
  } elseif {[is_register $master]} {
    dict set leaf_nets $source [$net getName] $net
  }
}

proc nearest_net {nets inst} {
  set here [centre $inst]
  set best "NULL"
  set best_distance ""
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set gap [distance [centre [$driver getInst]] $here]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# Clock each new gate as a base gate of the same place in its module is clocked
# The new gate shares that gate's clock net and drives its flops through a
# buffer of the same cell as that gate's first stage, so that its branch has
# the latency of its siblings. Driving its 24 flops straight, the gate gave a
# slew of 134 ps and launched them 69 ps after the capturing leaf. The sibling
# is the base gate whose name ends alike (the counters' gates for a counter's),
# the nearest one where none does.
proc name_likeness {a b} {
  set a [lreverse [split [regsub -all {\[[0-9]+\]|_copy_[0-9]+} [string map {\\ {}} $a] {}] /]]
  set b [lreverse [split [regsub -all {\[[0-9]+\]|_copy_[0-9]+} [string map {\\ {}} $b] {}] /]]
  set same 0
  foreach x $a y $b {
    if {$x ne $y} {
      break
    }
    incr same
  }
  return $same
}

proc buffered_gates {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $::new_names [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$output == "NULL" || $clock == "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend found [list $inst $clock [[[lindex $loads 0] getInst] getMaster]]
    }
  }
  return $found
}

set new_gate_nets {}
set clock_buffers {}
if {[llength $new_gates]} {
  set templates [buffered_gates]
}
foreach entry $new_gates {
  lassign $entry inst clock
  if {![dict exists $clock port]} {
    error "eco1: new gate [$inst getName] is itself behind a gate"
  }
  set here [centre $inst]
  set best ""
  set best_score ""
  foreach template $templates {
    set likeness [name_likeness [$inst getName] [[lindex $template 0] getName]]
    set score [list [expr {-$likeness}] [distance [centre [lindex $template 0]] $here]]
    if {$best_score eq "" || [lindex $score 0] < [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best $template
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "eco1: no base gate with a buffered branch"
  }
  lassign $best template clock_net buffer_master
  [$inst findITerm CLK] connect $clock_net
  set gate_name [$inst getName]
  regsub {u_icg$} $gate_name {} branch
  set buffer [odb::dbInst_create $block $buffer_master "${branch}${prefix}_clkbuf"]
  set branch_net [odb::dbNet_create $block "${branch}${prefix}_clknet"]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $branch_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
  lappend clock_buffers $buffer
  set name [string map {\\ {}} $gate_name]
  dict set new_gate_nets "gate:$name" $branch_net
  puts "eco1: new gate $name clocked as [$template getName], through [$buffer_master getName]"
}

# Clock the new flops from the nearest leaf of their gate, or from their own new gate
set clocked 0
foreach entry $new_flops {
  lassign $entry inst clock
  if {[dict exists $clock port]} {
    set source "port:[dict get $clock port]"
  } else {
    set source "gate:[dict get $clock gate]"
  }
  if {[dict exists $new_gate_nets $source]} {
    set net [dict get $new_gate_nets $source]
  } elseif {[dict exists $leaf_nets $source]} {
    set net [nearest_net [dict values [dict get $leaf_nets $source]] $inst]
  } else {
    error "eco1: no leaf clock net of $source"
  }
  [$inst findITerm CLK] connect $net
  incr clocked
}
puts "eco1: $clocked new flops and [llength $new_gates] new gates clocked"

# Put each new clock buffer amid its flops
foreach buffer $clock_buffers {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
      incr count
    }
  }
  if {$count} {
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# Stitch the new flops into the chains nearest to them
# The chains of each clock stay within one stage of each other, so every chain
# takes as many new flops as balance allows, the nearest ones first. A chain's
# share goes in as one run after its clk stage nearest the share's mean, in
# nearest-neighbour order.
set chains_file [open $::env(ECO_BASE_CHAINS)]
set chains {}
foreach line [split [read $chains_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $chains_file

set flop_insts [lmap entry $new_flops {lindex $entry 0}]
set clk_chains {}
set total [llength $flop_insts]
dict for {chain stages} $chains {
  if {[lindex $stages 0 1] eq "clk"} {
    lappend clk_chains $chain
    incr total [llength $stages]
  }
}
set low [expr {$total / [llength $clk_chains]}]
set extra [expr {$total % [llength $clk_chains]}]
set quota {}
set by_length [lmap chain $clk_chains {list [llength [dict get $chains $chain]] $chain}]
foreach entry [lsort -integer -decreasing -index 0 $by_length] {
  set chain [lindex $entry 1]
  set target [expr {$low + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} {
    incr extra -1
  }
  set room [expr {$target - [llength [dict get $chains $chain]]}]
  if {$room < 0} {
    error "eco1: chain $chain is longer than the balanced length $target"
  }
  dict set quota $chain $room
}

# Distance from each new flop to each chain's nearest clk stage with a clk successor
set candidates {}
set stage_places {}
foreach chain $clk_chains {
  set stages [dict get $chains $chain]
  set places {}
  for {set position 0} {$position < [llength $stages] - 1} {incr position} {
    if {[lindex $stages $position 1] eq "clk" && [lindex $stages [expr {$position + 1}] 1] eq "clk"} {
      lappend places [list $position [centre [find_inst [lindex $stages $position 0]]]]
    }
  }
  dict set stage_places $chain $places
  foreach inst $flop_insts {
    set here [centre $inst]
    set nearest ""
    foreach place $places {
      set gap [distance [lindex $place 1] $here]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    lappend candidates [list $nearest $chain $inst]
  }
}
set shares {}
set placed {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate gap chain inst
  if {[dict exists $placed $inst] || [dict get $quota $chain] == 0} {
    continue
  }
  dict set placed $inst 1
  dict incr quota $chain -1
  dict lappend shares $chain $inst
}
if {[dict size $placed] != [llength $flop_insts]} {
  error "eco1: [expr {[llength $flop_insts] - [dict size $placed]}] new flops found no chain"
}

dict for {chain share} $shares {
  set sum_x 0
  set sum_y 0
  foreach inst $share {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]]
  set position ""
  set nearest ""
  foreach place [dict get $stage_places $chain] {
    set gap [distance [lindex $place 1] $mean]
    if {$nearest eq "" || $gap < $nearest} {
      set position [lindex $place 0]
      set nearest $gap
    }
  }
  set stages [dict get $chains $chain]
  set after_name [lindex $stages $position 0]
  set before_name [lindex $stages [expr {$position + 1}] 0]

  # Order the share by nearest neighbour from the stage it follows
  set order {}
  set here [centre [find_inst $after_name]]
  set left $share
  while {[llength $left]} {
    set nearest_index 0
    set nearest_gap ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set gap [distance [centre [lindex $left $index]] $here]
      if {$nearest_gap eq "" || $gap < $nearest_gap} {
        set nearest_index $index
        set nearest_gap $gap
      }
    }
    set inst [lindex $left $nearest_index]
    lappend order $inst
    set here [centre $inst]
    set left [lreplace $left $nearest_index $nearest_index]
  }

  # Splice the run between the two stages
  set next_in [[find_inst $before_name] findITerm SI]
  set scan_net [$next_in getNet]
  $next_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $scan_net
    set scan_net [[$inst findITerm QN] getNet]
  }
  $next_in connect $scan_net
  set inserted [lmap inst $order {list [string map {\\ {}} [$inst getName]] clk}]
  dict set chains $chain [concat [lrange $stages 0 $position] $inserted [lrange $stages [expr {$position + 1}] end]]
  puts "eco1: [llength $order] flops stitched into chain $chain after stage $position ($after_name)"
}

set report [open $reports/scan_chains.txt w]
puts $report "# chain position instance clock (position 0 is next to scan_in, names without escapes, every SDFH stage inverts)"
dict for {index stages} $chains {
  set position 0
  foreach stage $stages {
    puts $report "$index $position [lindex $stage 0] [lindex $stage 1]"
    incr position
  }
}
close $report

# Nets whose pins changed, and nets of cells that are new, moved or resized, against a recorded state
proc changed_nets {pins_reference cells_reference} {
  set found {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_reference $name] || [dict get $pins_reference $name] ne $pins} {
      dict set found $name 1
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_reference $name] ||
        [dict get $cells_reference $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set found [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return $found
}

# Legalize the cells that are not the base's, with every base cell back in its place
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      continue
    }
    set location [lindex [dict get $::cells_before $name] 0]
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Repair the changed nets alone, route them, and fill
# Every base cell and every net that the patch left as it was is held out of
# the repair, so timing is mended only on the patch's own wires.
proc repair_and_route {round pins_reference cells_reference} {
  set touched [changed_nets $::pins_before $::cells_before]
  set held_cells 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  set held_nets 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  puts "eco1: round $round, [dict size $touched] nets changed; $held_cells cells and $held_nets nets held out of the repair"
  repair_design
  repair_timing -setup -setup_margin 20.0
  repair_hold -hold_margin 12.0 -hold_missed_only -setup_margin 6.0
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  legalize_new_cells

  # Remove the wires of every net whose pins changed or moved
  set rewired 0
  set touched [changed_nets $pins_reference $cells_reference]
  dict for {name flag} $touched {
    set net [$::block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco1: round $round, [dict size $touched] nets touched, $rewired wires removed"
  global_route -end_incremental -congestion_report_file $::reports/eco1_congestion_$round.rpt

  set fillers {}
  foreach flavor {L SL R} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      if {[$::db findMaster ${size}_ASAP7_75t_$flavor] != "NULL"} {
        lappend fillers ${size}_ASAP7_75t_$flavor
      }
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $::reports/eco1_route_drc_$round.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
}

legalize_new_cells
repair_and_route 1 $pins_before $cells_before

# Repair again on the extracted patch
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/8_eco1_round1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/8_eco1_round1.spef
}
report_worst_slack -max
report_worst_slack -min
remove_fillers
set pins_round [net_pins]
set cells_round [cell_states]
global_route -start_incremental
repair_and_route 2 $pins_round $cells_round

set antenna_nets [check_antennas -report_file $reports/eco1_antennas.rpt]
if {$antenna_nets > 0} {
  error "eco1: $antenna_nets nets break antenna rules"
}

# Write the layout before extraction, which drops the router's patches
write_db $results/8_eco1.odb
write_def $results/8_eco1.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/8_eco1.v

# Record what changed
set touched [changed_nets $pins_before $cells_before]
set cells_after [cell_states]
set added 0
set moved {}
set resized {}
dict for {name state} $cells_after {
  if {[regexp {^(FILLER|DECAP)} [lindex $state 1]]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend moved $name
  } elseif {[lindex [dict get $cells_before $name] 1] ne [lindex $state 1]} {
    lappend resized $name
  }
}
set changes [open $reports/eco1_changes.txt w]
puts $changes "added $added"
puts $changes "removed [llength $removed] [join $removed { }]"
puts $changes "moved [llength $moved] [join $moved { }]"
puts $changes "resized [llength $resized] [join $resized { }]"
puts $changes "rerouted [dict size $touched]"
close $changes
puts "eco1: $added cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized,\
  [dict size $touched] nets rerouted"

# Report
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/8_eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/8_eco1.spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco1_hold.rpt
report_checks -path_delay max -through [get_nets -hierarchical *eco1_net_*] -group_path_count 5 \
  > $reports/eco1_patch_setup.rpt
set latencies_after [clock_latencies]
set largest 0.0
set largest_pin ""
set shifted 0
dict for {pin latency} $latencies_before {
  if {![dict exists $latencies_after $pin]} {
    continue
  }
  set change [expr {[dict get $latencies_after $pin] - $latency}]
  if {abs($change) > 1.0} {
    incr shifted
  }
  if {abs($change) > abs($largest)} {
    set largest $change
    set largest_pin $pin
  }
}
puts "eco1: clock latency at SS of [dict size $latencies_before] base registers: $shifted moved by more than 1 ps,\
  the most [format %.1f $largest] ps at $largest_pin"
set outside [report_macro_leads $reports/eco1_macro_clocks.rpt [macro_input_registers] 40.0 60.0]
puts "eco1: $outside macros outside a lead of 40 to 60 ps"
report_port_skew eco1

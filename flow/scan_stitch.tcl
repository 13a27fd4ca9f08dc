# Scan chain stitching

read_db $::env(BUILD_DIR)/3_1_spares.odb
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Trace a clock pin back to its port through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Centre of an instance in DBU
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {object x y} up one column and down the next
# Column edges are quantiles in x, so every column holds the same number of items.
proc column_order {items columns} {
  set items [lsort -integer -index 1 $items]
  set count [llength $items]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $items $first $last]]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    lappend ordered {*}$slice
  }
  return $ordered
}

# Group the scan flops by the clock port behind them
# Spare flip-flops (spare_*) have their clock tied and join no chain.
set domains [dict create]
set unclocked 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    puts "scan_stitch: no clock port found behind [$inst getName]"
    incr unclocked
    continue
  }
  dict lappend domains $root [list $inst {*}[centre $inst]]
}
if {$unclocked > 0} {
  error "scan_stitch: $unclocked scan flops have no traceable clock"
}
puts "scan_stitch: $spare_flops spare flip-flops left out"
set total 0
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on $root"
  incr total [llength $flops]
}

# Share the chains between the clocks by flop count, at least one each
set shares [dict create]
set given 0
set largest ""
foreach root [dict keys $domains] {
  set count [llength [dict get $domains $root]]
  set share [expr {max(1, round(double($chain_count) * $count / $total))}]
  dict set shares $root $share
  incr given $share
  if {$largest eq "" || $count > [llength [dict get $domains $largest]]} {
    set largest $root
  }
}
dict incr shares $largest [expr {$chain_count - $given}]

# Cut each clock's column order into chains of equal length
# Each chain takes two neighbouring columns, so it starts and ends near the
# south edge where its scan ports are.
set chains {}
foreach root [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} \
    [dict keys $domains]] {
  set share [dict get $shares $root]
  set ordered [column_order [dict get $domains $root] [expr {2 * $share}]]
  set count [llength $ordered]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $count / $share}]
    set last [expr {($part + 1) * $count / $share - 1}]
    lappend chains [list $root [lrange $ordered $first $last]]
  }
}

# Find a port's net, making one for a port that drives nothing yet
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch SI to the previous QN, from scan_in[i] to scan_out[i]
# The scan outputs are tied low in the RTL, so their ties are taken off first.
set ties {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance clock (position 0 is next to scan_in, names without escapes, every SDFH stage inverts)"
set index 0
foreach chain $chains {
  lassign $chain root flops
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  set length 0
  set last_x ""
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    puts $report "$index $position [string map {\\ {}} [$inst getName]] $root"
    incr position
  }
  if {[string match *sync_stage* [$inst getName]]} {
    error "scan_stitch: chain $index ends on a synchronizer stage"
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied != "NULL"} {
    lappend ties $tied
    $scan_out disconnect
  }
  $scan_out connect $previous
  puts [format "scan_stitch: chain %2d on %-8s %5d flops, %7.0f um between stages" \
    $index $root $position [expr {double($length) / $dbu}]]
  incr index
}
close $report

# Remove tie cells left driving nothing
set removed 0
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set tie_cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_cells [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $tie_cells {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: [llength $chains] chains, $total flops, $removed tie cells removed from scan_out"

# Buffer scan_en as a tree of BUFx4 cells, 24 loads each, in column order
# Timing-driven placement may have buffered the net already, with buffers and
# pairs of inverters, so those are taken out first and every scan enable pin
# behind them is collected. The tree's buffers are kept from later repairs,
# which see scan_en held constant and would otherwise trim them, while its
# nets stay open to repair, which buffers the long ones for slew.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set root_net [port_net scan_en]
set loads {}
set old_buffers 0
set nets [list $root_net 0]
while {[llength $nets] > 0} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(?:CK)?(BUF|INV)|^HB\d} $master_name -> kind]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr old_buffers
      if {$output != "NULL"} {
        lappend nets $output [expr {$kind eq "INV" ? !$inverted : $inverted}]
      }
      continue
    }
    if {$inverted} {
      error "scan_stitch: [$inst getName] takes scan_en inverted"
    }
    lappend loads [list $iterm {*}[centre $inst]]
  }
}
foreach load $loads {
  set iterm [lindex $load 0]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $root_net
  if {$net != $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: scan_en reaches [llength $loads] pins, $old_buffers earlier buffers removed"
set level 0
set buffers 0
set tree {}
while {[llength $loads] > 24} {
  set columns [expr {max(2, 2 * round(sqrt([llength $loads] / 24.0 / 4)))}]
  set ordered [column_order $loads $columns]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first 24} {
    set group [lrange $ordered $first [expr {$first + 23}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name scan_en_tree_${level}_$buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  puts "scan_stitch: scan_en level $level, [llength $ordered] loads on [llength $next] buffers"
  set loads $next
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan_stitch: scan_en tree of $buffers buffers, [llength $loads] loads on the port"

write_db $::env(BUILD_DIR)/3_2_stitch.odb

# Floorplan of the banks, lanes and crossbar registers

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lanes $::env(LANES)
set out [open $::env(CHECK_REPORT) w]

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc um {value} {
  return [format %.1f [expr {$value / $::dbu}]]
}

# Unit of a cell, for the tables of what a group connects to
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return top
  }
  if {[lindex $parts 0] eq "u_xbar" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] /]
  }
  return [lindex $parts 0]
}

# Index every cell by name once
set names {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [plain $inst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set kinds $name macro
  } elseif {[$master isCore] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    lappend names $name
  }
}
puts "floorplan_report: [llength $names] cells, [dict size $kinds] macros"

# Die and macros
set die [$block getDieArea]
puts $out "Die [um [$die dx]] x [um [$die dy]] um"
puts $out ""
puts $out "Macros (origin, pin edge and the span of the read data and address pins, in um)"
puts $out [format "%-58s %-18s %8s %8s %-6s %8s  %-13s %-13s" macro master x y orient pin_x read_pins_y address_pins_y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getLocation] $inst]
  }
}
foreach entry [lsort -command {apply {{a b} {
    lassign [lindex $a 0] ax ay
    lassign [lindex $b 0] bx by
    if {$ay != $by} {
      return [expr {$by - $ay}]
    }
    return [expr {$ax - $bx}]
  }}} $macros] {
  lassign $entry location inst
  lassign $location x y
  set pin_x {}
  set read_y {}
  set address_y {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] ok pin_left pin_bottom
    if {$pin eq "clk"} {
      set pin_x [um $pin_left]
    } elseif {[string match rd_out* $pin]} {
      lappend read_y $pin_bottom
    } elseif {[string match addr_in* $pin]} {
      lappend address_y $pin_bottom
    }
  }
  set read_span [format "%s-%s" [um [tcl::mathfunc::min {*}$read_y]] [um [tcl::mathfunc::max {*}$read_y]]]
  set address_span [format "%s-%s" [um [tcl::mathfunc::min {*}$address_y]] [um [tcl::mathfunc::max {*}$address_y]]]
  puts $out [format "%-58s %-18s %8s %8s %-6s %8s  %-13s %-13s" [plain $inst] [[$inst getMaster] getName] [um $x] \
    [um $y] [$inst getOrient] $pin_x $read_span $address_span]
}

# Bands between the bank rows, from the bank macros
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[regexp {g_bank\[\d\]\.u_bank/u_macro$} [plain $inst]]} {
    lappend row_bottoms [[$inst getBBox] yMin]
    lappend row_tops [[$inst getBBox] yMax]
  }
}
set south_bottom [tcl::mathfunc::min {*}$row_bottoms]
set north_top [tcl::mathfunc::max {*}$row_tops]
set south_top [tcl::mathfunc::min {*}$row_tops]
set north_bottom [tcl::mathfunc::max {*}$row_bottoms]
puts $out ""
puts $out "Bank rows: south [um $south_bottom] to [um $south_top] um, north [um $north_bottom] to [um $north_top] um"

proc band_of {y} {
  if {$y >= $::north_top} {
    return "north band"
  } elseif {$y >= $::north_bottom} {
    return "north row"
  } elseif {$y >= $::south_top} {
    return "centre band"
  } elseif {$y >= $::south_bottom} {
    return "south row"
  }
  return "south band"
}

# Pins of the registers, macros and ports that reach a net through logic
proc far_pins {net direction} {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {($direction eq "in" && $io ne "OUTPUT") || ($direction eq "out" && $io ne "INPUT")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        if {$direction eq "in" || !([$iterm isClocked] || [[$iterm getMTerm] getName] in {SE SI})} {
          lassign [$iterm getAvgXY] ok x y
          lappend found [list [plain $inst] $x $y]
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [dict exists $seen $next]} {
          continue
        }
        set other_io [$other getIoType]
        if {($direction eq "in" && $other_io eq "INPUT") || ($direction eq "out" && $other_io eq "OUTPUT")} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {[string match scan_* [$bterm getName]]} {
        continue
      }
      if {($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT")} {
        set box [$bterm getBBox]
        lappend found [list "port [plain $bterm]" [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $found
}

# Centroid and share of each unit among far pins
proc summary {pins members} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set units [dict create]
  foreach pin $pins {
    lassign $pin name x y
    if {[dict exists $members $name]} {
      continue
    }
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set unit [unit_of $name]
    if {[dict exists $::kinds $name]} {
      set unit "$unit macro pins"
    }
    if {[string match "port *" $name]} {
      set unit ports
    }
    dict lappend units $unit [list $x $y]
  }
  if {$count == 0} {
    return [list 0 - - {}]
  }
  set ranked {}
  foreach unit [dict keys $units] {
    set points [dict get $units $unit]
    set ux 0.0
    set uy 0.0
    foreach point $points {
      set ux [expr {$ux + [lindex $point 0]}]
      set uy [expr {$uy + [lindex $point 1]}]
    }
    set n [llength $points]
    lappend ranked [list $n $unit [um [expr {$ux / $n}]] [um [expr {$uy / $n}]]]
  }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  return [list $count [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] [lrange $ranked 0 2]]
}

# Place one group of cells and what it connects to
proc place_group {label pattern {trace 1}} {
  set members [dict create]
  foreach name [lsearch -all -inline -regexp $::names "^$pattern"] {
    dict set members $name 1
  }
  if {[dict size $members] == 0} {
    puts $::out [format "%-34s no cells match %s" $label $pattern]
    puts "floorplan_report: $label: no cells match $pattern"
    incr ::missing
    return
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set sum_x 0.0
  set sum_y 0.0
  set inputs {}
  set outputs {}
  set bands [dict create]
  foreach name [dict keys $members] {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    dict incr bands [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [expr {$trace ? [$inst getITerms] : {}}] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isClocked] || $pin in {SE SI} || [$iterm getNet] eq "NULL"} {
        continue
      }
      switch [$iterm getIoType] {
        INPUT {lappend inputs {*}[far_pins [$iterm getNet] in]}
        OUTPUT {lappend outputs {*}[far_pins [$iterm getNet] out]}
      }
    }
  }
  set count [dict size $members]
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  lassign [summary $inputs $members] in_count in_x in_y in_units
  lassign [summary $outputs $members] out_count out_x out_y out_units
  puts $::out [format "%-34s %6d  %6s %6s %6s %6s  %6s %6s %-11s  %6s %6s %5d  %6s %6s %5d" $label $count \
    [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]] \
    [band_of [expr {$sum_y / $count}]] \
    $in_x $in_y $in_count $out_x $out_y $out_count]
  if {!$trace} {
    return
  }
  set spread {}
  foreach band {"north band" "north row" "centre band" "south row" "south band"} {
    if {[dict exists $bands $band]} {
      lappend spread "[dict get $bands $band] in the $band"
    }
  }
  lappend ::ties [format "%-34s %-4s %s" $label cells [join $spread ", "]]
  foreach {side units} [list "from" $in_units "to" $out_units] {
    foreach unit $units {
      lassign $unit n name x y
      lappend ::ties [format "%-34s %-4s %5d pins of %-38s at %6s %6s" $label $side $n $name $x $y]
    }
  }
  puts "floorplan_report: $label: $count cells"
}

# Register groups of every crossbar edge
set missing 0
set ties {}
puts $out ""
puts $out "Register groups (um): bounding box, centroid, and the centroids of the pins that drive them and that they drive"
puts $out [format "%-34s %6s  %6s %6s %6s %6s  %6s %6s %-11s  %6s %6s %5s  %6s %6s %5s" group cells x0 y0 x1 y1 x y band \
  from_x from_y pins to_x to_y pins]
place_group "edge 0 grant" {u_xbar/u_allocator/grant\[}
place_group "edge 0 bank pointer" {u_xbar/u_allocator/centre\[}
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_group "edge 0 request, lane $lane" "g_lane\\\[$lane\\\]\\.u_lane/(g_position\\\[\\d\\\]\\.head_addr_q|head_valid|follow_valid|position_bank)"
}
for {set group 0} {$group < 4} {incr group} {
  place_group "edge 1 bank pins, group $group" "u_xbar/g_group\\\[$group\\\]\\.u_group/pin_(ce|we|addr|lane)\\\["
}
for {set group 0} {$group < 4} {incr group} {
  place_group "edge 2 read tag, group $group" "u_xbar/g_group\\\[$group\\\]\\.u_group/read_lane\\\["
}
for {set group 0} {$group < 4} {incr group} {
  place_group "edge 3 group response, group $group" "u_xbar/g_group\\\[$group\\\]\\.u_group/(g_response\\\[\\d+\\\]\\.(data|bank)_q|rsp_valid)"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_group "edge 4 centre response, lane $lane" "u_xbar/(g_response\\\[$lane\\\]\\.(data|bank)_q|centre_valid)"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_group "edge 5 lane input, lane $lane" "g_lane\\\[$lane\\\]\\.u_lane/in_(params|index|bin|bank|variance|valid)"
}

# Units as a whole
puts $out ""
puts $out "Units (um)"
puts $out [format "%-34s %6s  %6s %6s %6s %6s  %6s %6s %-11s  %6s %6s %5s  %6s %6s %5s" unit cells x0 y0 x1 y1 x y band \
  from_x from_y pins to_x to_y pins]
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_group "lane $lane" "g_lane\\\[$lane\\\]\\.u_lane/" 0
  place_group "sorter $lane" "g_lane\\\[$lane\\\]\\.u_sorter/" 0
}
place_group "allocator" {u_xbar/u_allocator/} 0
place_group "crossbar write register" {u_xbar/write_} 0
foreach unit {u_its_in u_its_prop u_tpc_in u_tpc_prop u_ingest u_binning u_dispatch u_arbiter u_cfg u_ring} {
  place_group $unit "$unit/" 0
}

# Pins that hold each group
puts $out ""
puts $out "Connections of each group: where its cells lie, and the three units with most register, macro or port pins on each side of it, with their centroids (um)"
foreach line $ties {
  puts $out $line
}
close $out
if {$missing > 0} {
  error "floorplan_report: $missing groups matched no cell"
}
puts "floorplan_report: written to $::env(CHECK_REPORT)"

# Slack and wire length of the bank-to-lane path segments

# Read one corner, the database, the functional constraints and the extracted parasitics
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Take extracted parasitics, or estimate wires before routing
# Before the tree is built the clocks stay ideal, as in placement.
set estimate [regexp {^estimate:(\w+)$} $::env(CHECK_SPEF) -> stage]
set ::clock_tree_built [expr {!$estimate || $stage eq "tree"}]
read_sdc $::env(CHECK_SDC)
if {$estimate} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$stage eq "tree"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the segments: each line is "from|to SEGMENT PIN"
set starts [dict create]
set ends [dict create]
set stream [open $::env(CHECK_SEGMENTS)]
while {[gets $stream line] >= 0} {
  lassign $line side segment name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    close $stream
    error "bank_report: no pin $name"
  }
  if {$side eq "from"} {
    dict lappend starts $segment $pin
  } else {
    dict lappend ends $segment $pin
  }
}
close $stream
puts "bank_report: [dict size $starts] segments to time ($::env(CHECK_DELAY) delay)"

proc net_length {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    return 0.0
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $::dbu}]
}

proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Find the worst path of each segment, add up its wires and measure how far it reaches
set out [open $::env(CHECK_OUT) w]
set count 0
foreach segment [dict keys $starts] {
  set found [find_timing_paths -from [dict get $starts $segment] -to [dict get $ends $segment] \
    -group_path_count 1 -path_delay $::env(CHECK_DELAY)]
  if {[llength $found] == 0} {
    puts $out "nopath $segment"
    continue
  }
  set end [lindex $found 0]
  set nets {}
  foreach point [get_property $end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] == 1 && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  set length 0.0
  foreach net $nets {
    set length [expr {$length + [net_length $net]}]
  }
  set points [get_property $end points]
  lassign [pin_place [get_property [lindex $points 0] pin]] x0 y0
  lassign [pin_place [get_property [lindex $points end] pin]] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  puts $out [format "path %s %.1f %.1f %d %.1f %s %s %.0f,%.0f>%.0f,%.0f" $segment [get_property $end slack] \
    $length [llength $nets] $distance [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $x0 $y0 $x1 $y1]
  incr count
  if {$count % 20 == 0} {
    puts "bank_report: $count segments timed"
  }
}
close $out
puts "bank_report: $count of [dict size $starts] segments timed"

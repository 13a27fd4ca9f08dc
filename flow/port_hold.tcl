# Port hold chains

# Find the hold buffers behind a port
# A chain starts on the port net or behind the port's own buffer, which setup
# repair may have replaced by a rebuffer*, and goes on through further cells
# named hold*.
proc port_hold_cells {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return {}
  }
  set nets [list [$bterm getNet]]
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set is_port_buffer [expr {[$net getName] eq [[$bterm getNet] getName] &&
        ([string match input* $name] || [string match rebuffer* $name]) &&
        [string match BUF* [[$inst getMaster] getName]]}]
      if {![string match hold* $name] && !$is_port_buffer} {
        continue
      }
      if {!$is_port_buffer} {
        lappend found $inst
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Measure the hold chain on one path end
# Returns the path's slack and the delay from the driver of the first hold
# cell to the output of the last one.
proc chain_on_path {end} {
  set before ""
  set first ""
  set last ""
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match hold* $name]} {
      if {$first eq ""} {
        set first $name
        set before $previous
      }
      set last [get_property $point arrival]
    }
    set previous [get_property $point arrival]
  }
  if {$first eq ""} {
    return 0.0
  }
  expr {$last - $before}
}

# Read the reference pin and the latencies from one printed path
proc path_clocks {port scene} {
  with_output_to_variable text {
    report_checks -from [get_ports $port] -path_delay min -scenes $scene -format full_clock_expanded -digits 2
  }
  set reference ""
  set reference_time ""
  set capture_time ""
  set endpoint ""
  set previous ""
  set past_arrival 0
  foreach line [split $text \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set endpoint $name
    }
    if {[string match "*input external delay*" $line] && [regexp {^\s*\S+\s+(\S+)\s+\^ (\S+)/\S+ \(} $previous -> time pin]} {
      set reference $pin
      set reference_time $time
    }
    if {[string match "*data arrival time*" $line]} {
      set past_arrival 1
    }
    if {$past_arrival && [regexp {^\s*\S+\s+(\S+)\s+\^ \S+/CLK \(} $line -> time]} {
      set capture_time $time
    }
    set previous $line
  }
  list $reference $reference_time $endpoint $capture_time
}

# Write one row a port and scene
# The slack without the chain is the worst over the port's ends of the slack
# less the chain delay on that end's path.
proc report_port_hold {file scenes {ports {}}} {
  if {![llength $ports]} {
    set ports [get_ports -filter "direction == input"]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file w]
  puts $out [join {port scene cells reference reference_ps endpoint capture_ps slack_ps chain_ps without_ps} \t]
  set count 0
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set cells [llength [port_hold_cells $name]]
    foreach scene $scenes {
      set ends [find_timing_paths -from $port -path_delay min -scenes $scene \
        -group_path_count 64 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set worst ""
      set without ""
      set chain 0.0
      foreach end $ends {
        set slack [get_property $end slack]
        set delay [chain_on_path $end]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set chain $delay
        }
        set bare [expr {$slack - $delay}]
        if {$without eq "" || $bare < $without} {
          set without $bare
        }
      }
      lassign [path_clocks $name $scene] reference reference_time endpoint capture_time
      puts $out [join [list $name $scene $cells $reference $reference_time $endpoint $capture_time \
        [format %.2f $worst] [format %.2f $chain] [format %.2f $without]] \t]
    }
    incr count
    if {$count % 200 == 0} {
      puts "port_hold: $count ports reported"
      flush $out
    }
  }
  close $out
  puts "port_hold: $count ports written to $file"
}

# Write every timed end behind a port hold chain
# One row an end: port, end, hold slack and each cell of the port's chain on
# the path with its delay, from the output that drives the cell to the cell's
# own output. Hold cells behind logic also lie on paths from registers, so
# they are left out.
proc write_port_hold_paths {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [join {port endpoint slack_ps cells} \t]
  set ports 0
  set ends 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set chain {}
    foreach inst [port_hold_cells $name] {
      dict set chain [$inst getName] 1
    }
    if {![dict size $chain]} {
      continue
    }
    incr ports
    foreach end [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      set cells {}
      set previous ""
      set start ""
      foreach point [get_property $end points] {
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[^/]*)/([^/]+)$} [get_full_name [get_property $point pin]] -> cell pin] &&
            [dict exists $chain $cell]} {
          if {[[[$block findInst $cell] findITerm $pin] isOutputSignal]} {
            lappend cells $cell:[format %.3f [expr {$arrival - $start}]]
          } else {
            set start $previous
          }
        }
        set previous $arrival
      }
      puts $out [join [list $name [get_full_name [get_property $end endpoint]] \
        [format %.3f [get_property $end slack]] $cells] \t]
      incr ends
    }
  }
  close $out
  puts "port_hold: $ends ends behind $ports chained ports written to $file"
}

# Choose the port hold cells that no corner needs
# Each file holds the ends of one corner. A cell goes when every end whose
# path it lies on keeps at least the margin at every corner without it, or
# the tighter margin for the ends listed in tight. Cells are taken shortest
# first, and a cell that some corner did not time stays.
proc removable_port_hold_cells {files margin {tight {}} {tight_margin 0.0}} {
  set corners [llength $files]
  set spare {}
  set on {}
  set delays {}
  foreach file $files {
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line \t] port endpoint slack cells
      set key [list $file $endpoint]
      if {[dict exists $tight $endpoint]} {
        dict set spare $key [expr {$slack - $tight_margin}]
      } else {
        dict set spare $key [expr {$slack - $margin}]
      }
      foreach pair $cells {
        lassign [split $pair :] cell delay
        dict lappend on $cell $key
        dict set delays $cell $file $delay
      }
    }
    close $in
  }
  set ranked {}
  dict for {cell by_file} $delays {
    if {[dict size $by_file] == $corners} {
      lappend ranked [list [tcl::mathop::+ {*}[dict values $by_file]] $cell]
    }
  }
  set chosen {}
  foreach pair [lsort -real -index 0 $ranked] {
    set cell [lindex $pair 1]
    set fits 1
    foreach key [lsort -unique [dict get $on $cell]] {
      if {[dict get $spare $key] < [dict get $delays $cell [lindex $key 0]]} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    foreach key [lsort -unique [dict get $on $cell]] {
      dict set spare $key [expr {[dict get $spare $key] - [dict get $delays $cell [lindex $key 0]]}]
    }
    lappend chosen $cell
  }
  return $chosen
}

# Count hold cells
proc port_hold_cell_count {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count [llength [port_hold_cells [$bterm getName]]]
    }
  }
  return $count
}

proc all_hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

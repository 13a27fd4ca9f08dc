# Macro clock leads

# Read the latency of the rising clock edge at a pin
# The lead has to cover the macros' hold at FF, so latencies are read at the
# hold corner (the last scene). Returns the mean of early and late, or nothing
# where the edge arrives inverted or not at all.
proc rise_latency {pin {clock clk}} {
  return [rise_latency_at end $pin $clock]
}

# Read it at the scene of the given index (0 is the setup corner, end the hold corner)
proc rise_latency_at {index pin {clock clk}} {
  set scene [[lindex [sta::scenes] $index] name]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_latency {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set latency [rise_latency $pin]
    if {$latency ne ""} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# List the clock pins of the edge-triggered registers, macros left out
proc register_clock_pins {args} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [get_full_name [sta::find_instance [$inst getName]]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered {*}$args] {
    if {![dict exists $macros [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the clock pins of the registers that drive each macro's inputs
# Returns a dictionary from macro name to the list of clock pins.
proc macro_input_registers {} {
  set registers {}
  foreach pin [register_clock_pins] {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      set name [get_full_name $start]
      if {[dict exists $registers $name]} {
        lappend clock_pins [dict get $registers $name]
      }
    }
    if {![llength $clock_pins]} {
      error "no register drives [$inst getName]"
    }
    dict set found [$inst getName] $clock_pins
  }
  return $found
}

# Measure each macro's lead on its input registers
# Returns a dictionary from macro name to {registers clock lead}.
proc macro_leads {drivers} {
  set leads {}
  dict for {name pins} $drivers {
    set registers [mean_latency $pins]
    set clock [rise_latency [[sta::find_instance $name] find_pin clk]]
    dict set leads $name [list $registers $clock [expr {$registers - $clock}]]
  }
  return $leads
}

# Write the leads as a table and return the count outside the window
proc report_macro_leads {file drivers lead_min lead_max} {
  set outside 0
  set out [open $file w]
  puts $out [format "%-60s %9s %9s %7s" macro registers clock lead]
  dict for {name values} [macro_leads $drivers] {
    lassign $values registers clock lead
    set mark ""
    if {$lead < $lead_min || $lead > $lead_max} {
      set mark "  outside $lead_min to $lead_max"
      incr outside
    }
    puts $out [format "%-60s %9.1f %9.1f %7.1f%s" $name $registers $clock $lead $mark]
  }
  close $out
  return $outside
}

# Put a chain of delay stages ahead of a clock pin
# Uses the master, name prefix, index and cell list in delay_master,
# delay_prefix, delay_index and delay_cells.
proc delay_branch {iterm stages} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $::block $::delay_master "${::delay_prefix}_$::delay_index"]
    set next [odb::dbNet_create $::block "${::delay_prefix}_net_$::delay_index"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::delay_cells $buffer
    set net $next
    incr ::delay_index
  }
  $iterm connect $net
}

# Find the clock gate, or else the leaf buffer, ahead of a register clock pin
proc branch_root {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  set leaf ""
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$inst findITerm A]
    }
    set iterm [$inst findITerm A]
  }
  return $leaf
}

# Move each macro lead outside lower to upper by one delay stage
# A macro that leads by more than upper takes a stage ahead of its clock gate,
# and one under lower takes one ahead of the gate or leaf buffer of each of its
# input registers. Returns the counts of gates and register branches delayed.
proc correct_macro_leads {drivers lower upper} {
  set roots {}
  set gates 0
  dict for {name values} [macro_leads $drivers] {
    set lead [lindex $values 2]
    set driver [[[[$::block findInst $name] findITerm clk] getNet] getFirstOutput]
    set gate [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$lead > $upper} {
      delay_branch [[$gate getInst] findITerm CLK] 1
      incr gates
    } elseif {$lead < $lower} {
      foreach pin [dict get $drivers $name] {
        set root [branch_root $pin]
        if {$root ne ""} {
          dict set roots "[[$root getInst] getName]/[[$root getMTerm] getName]" $root
        }
      }
    }
  }
  dict for {key root} $roots {
    delay_branch $root 1
  }
  return [list $gates [dict size $roots]]
}

# List the clk register clock pins on port paths
# Inputs reach them forward to their data pins and outputs back to their clock
# pins, as the sign-off finds the registers whose skew it holds to the mean.
# Returns a dictionary from pin name to pin.
proc port_register_pins {} {
  set sinks {}
  foreach pin [register_clock_pins -rise_clock clk] {
    dict set sinks [get_full_name $pin] $pin
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock==1"] {
          set pin_name [get_full_name $clock_pin]
          if {[dict exists $sinks $pin_name]} {
            dict set found $pin_name $clock_pin
          }
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only] {
        set pin_name [get_full_name $pin]
        if {[dict exists $sinks $pin_name]} {
          dict set found $pin_name $pin
        }
      }
    }
  }
  return $found
}

# Read each port register's latency at the setup corner against their mean
# Returns the mean and a list of {pin name latency} over the bound, latest first.
proc late_port_registers {registers bound} {
  set latencies {}
  dict for {name pin} $registers {
    set latency [rise_latency_at 0 $pin]
    if {$latency ne ""} {
      lappend latencies [list $pin $name $latency]
    }
  }
  set total 0.0
  foreach item $latencies {
    set total [expr {$total + [lindex $item 2]}]
  }
  set mean [expr {$total / max(1, [llength $latencies])}]
  set late {}
  foreach item [lsort -real -decreasing -index 2 $latencies] {
    if {[lindex $item 2] - $mean <= $bound} {
      break
    }
    lappend late $item
  }
  return [list $mean $late]
}

proc is_delay_cell {inst} {
  return [regexp {(^|_)clock_delay_[0-9]+$} [$inst getName]]
}

proc driver_pin {iterm} {
  set inst [$iterm getInst]
  return [[sta::find_instance [$inst getName]] find_pin [[$iterm getMTerm] getName]]
}

# Find the ways to take the delay stages off a register's clock
# Walks from the clock pin up through buffers to its clock gate, and above the
# gate through delay stages alone. Each delay stage's input net is a tap:
# below the gate the register moves onto it, above the gate a copy of the gate
# hangs on it. Returns a list of {net mode gate estimate}, nearest first, where
# estimate is the register's latency at the setup corner after the move.
proc port_register_taps {pin latency} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  set taps {}
  set gate ""
  set removed 0.0
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate ne ""} {
        break
      }
      set gate $inst
      set gate_delay [expr {[rise_latency_at 0 [driver_pin $driver]] -
        [rise_latency_at 0 [driver_pin [$inst findITerm CLK]]]}]
      set iterm [$inst findITerm CLK]
      continue
    }
    if {![string match BUF* $master] || ($gate ne "" && ![is_delay_cell $inst])} {
      break
    }
    set input [$inst findITerm A]
    if {[is_delay_cell $inst]} {
      set tap_latency [rise_latency_at 0 [driver_pin $input]]
      if {$gate eq ""} {
        set stage [expr {[rise_latency_at 0 [driver_pin $driver]] - $tap_latency}]
        set removed [expr {$removed + $stage}]
        lappend taps [list [$input getNet] direct "" $tap_latency]
      } else {
        lappend taps [list [$input getNet] copy $gate [expr {$tap_latency + $gate_delay}]]
      }
    }
    set iterm $input
  }
  return $taps
}

# Take late port registers off the delay stages of the macro clock leads
# The stages that give a lagging macro its lead delay the clock gates of its
# input registers, and some of those registers also sit on port paths, which
# the sign-off holds within 5% of the period (35.45 ps) of the mean arrival at
# every corner; three such registers arrived 40.8 ps after it at SS (r21). A
# port register more than bound ps after the mean at the setup corner moves to
# the tap that leaves it latest while at most aim ps after the mean, else to
# the earliest tap: below its gate onto the stage's input net, above its gate
# onto a copy of the gate on that net, named after the original gate, on the
# same enable and test enable, placed at its first register. The macro then loses
# lead on these few inputs only, which the hold repair pads.
# Of the late registers without a delay stage ahead, only the latest is named.
# A register moves only if the setup slack at its data inputs covers the
# latency that it loses, with margin ps to spare, unless it is more than hard ps
# after the mean. A direct move hangs the register above every buffer below the
# stage, so its estimate is the latency at the stage's input; counted as the
# stages' delays alone, it took u_its_in/count[1] 67 ps earlier where 38 ps were
# reckoned, and its path from its_tvalid missed setup by 33 ps.
# Returns the counts of registers moved, copies made and registers left late.
proc release_port_registers {bound aim prefix {margin 5.0} {hard 33.0}} {
  set registers [port_register_pins]
  lassign [late_port_registers $registers $bound] mean late
  set moved 0
  set copies {}
  set left 0
  foreach item $late {
    lassign $item pin name latency
    set taps [port_register_taps $pin $latency]
    if {![llength $taps]} {
      if {!$left} {
        puts [format "%s: port register %s stays %.1f ps after the mean, with no delay stage ahead" \
          $prefix $name [expr {$latency - $mean}]]
      }
      incr left
      continue
    }
    set choice [lindex $taps end]
    foreach tap $taps {
      if {[lindex $tap 3] - $mean <= $aim} {
        set choice $tap
        break
      }
    }
    lassign $choice net mode gate estimate
    set data_slack 1e9
    foreach data_pin [get_pins -of_objects [$pin instance] -filter "direction==input"] {
      if {[get_property $data_pin is_clock]} {
        continue
      }
      set slack [get_property $data_pin slack_max]
      if {$slack ne "" && $slack < $data_slack} {
        set data_slack $slack
      }
    }
    if {$data_slack - ($latency - $estimate) < $margin && $latency - $mean <= $hard} {
      puts [format "%s: port register %s stays %.1f ps after the mean: a move to %.1f would leave %.1f ps of setup" \
        $prefix $name [expr {$latency - $mean}] [expr {$estimate - $mean}] [expr {$data_slack - ($latency - $estimate)}]]
      incr left
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$mode eq "copy"} {
      set key "[$gate getName] [$net getName]"
      if {![dict exists $copies $key]} {
        regsub {_copy_[0-9]+$} [$gate getName] {} original
        set index 1
        while {[$::block findInst "${original}_copy_$index"] != "NULL"} {
          incr index
        }
        set copy [odb::dbInst_create $::block [$gate getMaster] "${original}_copy_$index"]
        [$copy findITerm CLK] connect $net
        foreach gate_pin {ENA SE} {
          [$copy findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
        }
        set copy_net [odb::dbNet_create $::block "${original}_copy_${index}_clock"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        $copy setLocation {*}[[$clock_pin getInst] getLocation]
        $copy setPlacementStatus PLACED
        dict set copies $key $copy_net
      }
      set net [dict get $copies $key]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "%s: port register %s moved from %.1f to about %.1f ps after the mean (%s)" \
      $prefix $name [expr {$latency - $mean}] [expr {$estimate - $mean}] $mode]
    incr moved
  }
  return [list $moved [dict size $copies] $left]
}

# Report the latest port register against the mean at the setup corner
proc report_port_skew {prefix} {
  lassign [late_port_registers [port_register_pins] -1e9] mean late
  lassign [lindex $late 0] pin name latency
  puts [format "%s: port registers' mean clk latency %.1f ps at the setup corner, latest %s %.1f ps after it" \
    $prefix $mean $name [expr {$latency - $mean}]]
}

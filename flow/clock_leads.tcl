# Macro clock leads

# Read the latency of the rising clock edge at a pin
# The lead has to cover the macros' hold at FF, so latencies are read at the
# hold corner (the last scene). Returns the mean of early and late, or nothing
# where the edge arrives inverted or not at all.
proc rise_latency {pin {clock clk}} {
  set scene [[lindex [sta::scenes] end] name]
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

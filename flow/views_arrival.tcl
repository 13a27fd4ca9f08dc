# Clock arrival at the port registers

read_db $::env(BUILD_DIR)/$::env(FINAL).odb
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_leads.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(BUILD_DIR)/$::env(FINAL).spef

# Collect the register clock pins of the tree
# Macros and clock gates are no sinks of the tree, so they are left out.
set sinks {}
foreach pin [register_clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}

# Read each port's registers
# Inputs reach them forward to their data pins and outputs back to their clock pins.
set registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set found {}
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only] {
      foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock==1"] {
        if {[dict exists $sinks [get_full_name $clock_pin]]} {
          dict set found [get_full_name $clock_pin] 1
        }
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[dict exists $sinks [get_full_name $pin]]} {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  dict set registers $name [dict keys $found]
}

# Read the early and late arrival of the rising edge at every register
proc edge_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

set latency {}
dict for {pin_name pin} $sinks {
  foreach clock {clk ring_clk} {
    set times [edge_arrival $pin $clock]
    if {$times ne ""} {
      dict set latency $pin_name [list $clock {*}$times]
      break
    }
  }
}

# Write the arrivals and each port's registers
set views $::env(BUILD_DIR)/views
file mkdir $views
set stream [open $views/arrival_$corner.txt w]
puts $stream "corner $corner"
foreach clock {clk ring_clk} {
  puts $stream "mean $clock [mean_clock_arrival $clock]"
}
dict for {pin_name entry} $latency {
  puts $stream "register $pin_name [join $entry]"
}
dict for {name pins} $registers {
  puts $stream "port $name [get_property [get_ports $name] direction] [llength $pins] [join $pins]"
}
close $stream
puts "views: $corner arrivals of [dict size $latency] registers and [dict size $registers] ports in $views/arrival_$corner.txt"

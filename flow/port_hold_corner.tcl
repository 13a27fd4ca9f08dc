# Port hold at one corner

# Read the layout at one corner alone
# PORT_HOLD_CORNER is slow or fast and takes SLOW_LIB_FILES or FAST_LIB_FILES.
# The sign-off times each corner in a session of its own, and so does this.
set corner $::env(PORT_HOLD_CORNER)
set_thread_count $::env(THREADS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PORT_HOLD_DB)
read_spef $::env(PORT_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLD_SDC)
source [file join [file dirname [info script]] port_hold.tcl]
puts "port_hold: $corner corner of $::env(PORT_HOLD_DB)"

# Write the ends behind the chains
if {[info exists ::env(PORT_HOLD_PATHS)]} {
  write_port_hold_paths $::env(PORT_HOLD_PATHS)
}

# Write the port table
if {[info exists ::env(PORT_HOLD_REPORT)]} {
  report_port_hold $::env(PORT_HOLD_REPORT) [lmap scene [sta::scenes] { $scene name }]
}

# Check hold on every path from an input port
# PORT_HOLD_LEAST is the least slack in ps that passes.
if {[info exists ::env(PORT_HOLD_LEAST)]} {
  set least $::env(PORT_HOLD_LEAST)
  set failing 0
  set worst ""
  foreach port [get_ports -filter "direction == input"] {
    foreach end [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $least] {
      set slack [get_property $end slack]
      if {$slack >= $least} {
        continue
      }
      incr failing
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if {$failing} {
    puts "port_hold: FAIL at $corner, $failing port ends under $least ps, worst [format %.2f [lindex $worst 0]] ps from [lindex $worst 1] to [lindex $worst 2]"
    exit 1
  }
  puts "port_hold: pass at $corner, every port end holds $least ps or more"
}

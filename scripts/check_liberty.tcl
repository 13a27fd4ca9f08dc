# Port timing of the block for the timing model check

read_db $::env(BUILD_DIR)/$::env(FINAL).odb
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)
read_spef $::env(BUILD_DIR)/$::env(FINAL).spef
puts "check_liberty: session at $::env(CHECK_CORNER) read"

# Leave out uncertainty, which a model does not hold
set_clock_uncertainty 0 [all_clocks]

# Print arrival and required time of the worst path
proc path_times {label port side args} {
  with_output_to_variable text [list report_checks -path_delay $side -digits 3 {*}$args]
  set arrival ""
  set required ""
  regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
  regexp {(-?[0-9.]+)\s+data required time} $text -> required
  puts "figure $port $label $arrival $required"
}

# Time each named input from its clock port alone
foreach {port clock} $::env(CHECK_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    puts "period $port [get_property [get_clocks $clock] period]"
    set_input_delay 0 -clock $clock $object
    path_times setup $port max -from $object
    path_times hold $port min -from $object
  }
}

# Time each named output without derates
# The model gives nominal arcs, which a top derates as it does its own cells,
# while its setup and hold values already hold the block's derates.
foreach {port clock} $::env(CHECK_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "output"} {
    set_output_delay 0 -clock $clock $object
    path_times derated_late $port max -to $object
    path_times derated_early $port min -to $object
  }
}
unset_timing_derate
foreach {port clock} $::env(CHECK_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "output"} {
    path_times late $port max -to $object
    path_times early $port min -to $object
  }
}
puts "check_liberty: done"

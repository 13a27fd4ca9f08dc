# Placement and timing repair

read_db $::env(BUILD_DIR)/3_2_stitch.odb
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Put a buffer at every data port
# The sign-off wants a buffer or pad at each port that switches. Clock ports
# and scan_en, which has its own tree, are left out.
buffer_ports -inputs -outputs

# Keep the port buffers through repair
# Setup repair took the buffer of its_tvalid out again to gain a few ps, and the
# sign-off fails a port that meets logic directly. The port nets are held, and
# the buffers stay free to be sized.
set port_nets {}
foreach port [$block getBTerms] {
  if {[lsearch -exact {clk ring_clk scan_en} [$port getName]] >= 0 || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$port getNet]
  $net setDoNotTouch 1
  lappend port_nets $net
}
puts "place: [llength $port_nets] port nets held"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Spread the new buffers and legalize
global_placement -incremental -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
detailed_placement
optimize_mirroring

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Check that every held port that is read or driven still meets one buffer
set unbuffered {}
foreach net $port_nets {
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    lappend unbuffered [$net getName]
  }
}
if {[llength $unbuffered]} {
  error "place: [llength $unbuffered] ports without a buffer, such as [lrange $unbuffered 0 4]"
}

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count the threshold flavours
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $fast [expr {100.0 * $fast / $cells}]]

write_db $::env(BUILD_DIR)/3_3_place.odb
write_def $::env(BUILD_DIR)/3_place.def

# Timing ECO on the routed layout

read_db $::env(BUILD_DIR)/6_final.odb
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] clock_leads.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# Read one extraction into every corner
# The kit has one set of extraction rules. Each corner reads the file by name,
# so that hold at the fast corner is timed on it as the sign-off times it.
proc read_spef_corners {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# Read the parasitics to repair by
# ECO_SPEF lists CORNER=FILE pairs of sign-off's extraction, one per corner of
# this session. Without it the layout is extracted here.
set corner_spef {}
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach pair $::env(ECO_SPEF) {
    lassign [split $pair =] corner file
    read_spef -corner $corner $file
    dict set corner_spef $corner $file
  }
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/7_eco_before.spef
  read_spef_corners $::env(BUILD_DIR)/7_eco_before.spef
  foreach corner {slow fast} {
    dict set corner_spef $corner $::env(BUILD_DIR)/7_eco_before.spef
  }
}

# Choose the port reference pin again on the extracted wires
# The SDC takes the register nearest the mean clock arrival when it is read.
# Read before the parasitics, it took one whose latency at FF lay 6 ps under
# the mean on these wires, and the hold repair padded every input by that
# much. The parasitics are read once more for the output loads that the SDC
# sets.
read_sdc $::env(SDC_FILE)
dict for {corner file} $corner_spef {
  read_spef -corner $corner $file
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each net's pins and each cell's place and master
proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc cell_states {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $found
}

remove_fillers
set pins_before [net_pins]
set cells_before [cell_states]

# Bring the macro clock leads back into the window
# Routing moved the leads by up to 12 ps from the tree stage. A macro that
# leads by more than 56 ps takes a BUFx2 stage ahead of its clock gate, and
# one that leads by less than 42 ps delays its input registers by one stage
# ahead of their gate or leaf buffer. A stage moves a lead by 8 to 10 ps at
# FF, and the ECO's own routing by about 2 ps more. Delayed register branches
# cost hold on the paths into them, so the lower bound stays nearer the
# window. The global routes foretold the leads too poorly to correct them
# there (22 gates and 10 branches delayed, then 132 branches at this step).
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_prefix eco_clock_delay
set delay_index 0
set delay_cells {}
lassign [correct_macro_leads [macro_input_registers] 42.0 56.0] gates branches
puts "eco: $gates macro clock gates and $branches register branches delayed for the macro clock leads"

# Take the late port registers off the lead delays
# The bound of 24 ps at SS leaves 11 ps for the ECO's routing and for the
# sign-off's own extraction, which read the worst port register 6.6 ps under
# this step's figure against its mean (r21). Done at the tree stage as well,
# it moved the same three registers, but the port reference register then
# changed and 146 port ends fell under 6 ps of setup (8 without it), with the
# flow's setup at -0.1 ps, so the tree stage is left as it was (r22).
report_port_skew eco
lassign [release_port_registers 24.0 10.0 eco] moved copies left
puts "eco: $moved port registers moved off the lead delays with $copies gate copies, $left late ones left"

# Time the port hold chains at each corner alone
# The chains from the tree and global route stages keep 10 to 20 ps more than
# the margin at FF, and each of their cells costs 20 ps of setup at SS on a
# port path. Each corner is timed in a session of its own, as the sign-off
# times it.
source [file join [file dirname [info script]] port_hold.tcl]
set port_hold_session [file join [file dirname [info script]] port_hold_corner.tcl]
proc time_port_hold {database spef_by_corner prefix args} {
  foreach corner {slow fast} {
    set ::env(PORT_HOLD_CORNER) $corner
    set ::env(PORT_HOLD_DB) $database
    set ::env(PORT_HOLD_SPEF) [dict get $spef_by_corner $corner]
    set ::env(PORT_HOLD_SDC) $::env(SDC_FILE)
    set ::env(PORT_HOLD_PATHS) ${prefix}_paths_$corner.tsv
    set ::env(PORT_HOLD_REPORT) ${prefix}_$corner.tsv
    foreach {name value} $args {
      set ::env($name) $value
    }
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
        $::port_hold_session >@ stdout 2>@ stderr} message]} {
      error "eco: port hold at $corner failed: $message"
    }
  }
}
set port_hold_cells_before [port_hold_cell_count]
time_port_hold $::env(BUILD_DIR)/6_final.odb $corner_spef $reports/7_eco_port_hold_before

# Remove the port hold cells that neither corner needs
# A cell goes where every end behind it keeps 22 ps at both corners without
# it: the 12 ps hold margin, 2 ps for the rewired nets and 8 ps for the sign-off's
# own timing of port ends, which put tpc_tdata[489] at -1.3 ps at FF where
# this step saw +8.1 (r14). The hold repair below restores any end that then
# falls under 12 ps.
# Ends whose setup at SS is under 6 ps keep only the hold margin and the
# 2 ps, since the sign-off read setup on ITS port paths 2.8 ps under this
# step (r20) while their hold at FF stood far above the margin.
set setup_tight {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 6.0] {
  dict set setup_tight [get_full_name [get_property $path endpoint]] 1
}
puts "eco: [dict size $setup_tight] port ends under 6 ps of setup"
set trimmed [removable_port_hold_cells \
  [list $reports/7_eco_port_hold_before_paths_slow.tsv $reports/7_eco_port_hold_before_paths_fast.tsv] 22.0 \
  $setup_tight 14.0]
if {[llength $trimmed]} {
  remove_buffers $trimmed
}
puts "eco: [llength $trimmed] of $port_hold_cells_before port hold cells removed"

# Repair on the extracted parasitics
# The sign-off's extraction read hold at FF 4.1 to 5.4 ps under this step's
# (+2.0 against +6.1 ps in r17, +5.7 against +11.1 ps in r20), and flat timing
# at the top reads hold inside a block 4 to 6 ps worse than the block alone.
# Every endpoint therefore keeps 12 ps here, which leaves about 6 ps at
# sign-off. By default the hold repair also pads ends that already meet the
# margin (one end under 6 ps took 1,503 buffers in r12), so only the ends
# under it are repaired. The sign-off read setup on the ITS port paths 2.8 ps
# under this step (-1.2 against +1.6 ps, r20), so hold repair keeps 6 ps of
# setup.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold -hold_margin 12.0 -hold_missed_only -setup_margin 6.0

# Legalize, route and extract the edit
# Unchanged cells are locked, so that only the edit moves. Each net whose pins
# changed or moved loses its wires and is routed again.
proc route_edit {pins_before cells_before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Remove the wires of every net whose pins changed or moved
  set touched {}
  dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [[$::block findInst $name] getITerms] {
        if {[$iterm getNet] != "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set rewired 0
  dict for {name flag} $touched {
    set net [$::block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: [dict size $touched] nets touched, $rewired wires removed"
  global_route -end_incremental -congestion_report_file $::reports/7_eco_congestion.rpt

  # Fill the rows and route
  set fillers {}
  foreach flavor {L SL R} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      if {[[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor] != "NULL"} {
        lappend fillers ${size}_ASAP7_75t_$flavor
      }
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $::reports/7_eco_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
  set antenna_nets [check_antennas -report_file $::reports/7_eco_antennas.rpt]
  if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break antenna rules"
  }

  # Write the layout before extraction, which drops the router's patches
  write_db $::env(BUILD_DIR)/7_eco.odb
  write_def $::env(BUILD_DIR)/7_eco.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(BUILD_DIR)/7_eco.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/7_eco.spef
  read_spef_corners $::env(BUILD_DIR)/7_eco.spef
}
route_edit $pins_before $cells_before

# Mend what routing broke
# The repairs above work on estimated wires. Routing took up to 12 ps of hold
# from a port end (tpc_tdata[97] from +8.4 to -3.6 ps at FF, r31) and left a
# port path 1.4 ps short of setup, and it moved three macro clock leads over
# 60 ps. On the extracted wires, leads outside 41 to 59 ps are corrected again,
# setup under 4 ps is repaired again and port ends under 10 ps of hold once
# more, keeping 6 ps of setup, and the edit is routed again.
# Trade spare hold on setup-tight port paths for setup
# A port end under the setup floor at SS has its chain's delay cells taken one
# size down (HB4 to HB3 and so on), one cell at a time, wherever every end
# behind the port keeps the hold floor at FF. A delay cell costs about 2.5 times
# its FF delay at SS, so the setup gained is worth the hold given up.
proc trim_port_chains {setup_floor hold_floor} {
  set steps 0
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_floor] {
    set port [get_full_name [get_property $path startpoint]]
    foreach inst [port_hold_cells $port] {
      set master [[$inst getMaster] getName]
      if {![regexp {^HB([2-4])xp67_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
        continue
      }
      set name [$inst getName]
      replace_cell $name HB[expr {$size - 1}]xp67_$flavor
      set hold [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0] slack]
      if {$hold < $hold_floor} {
        replace_cell $name $master
      } else {
        incr steps
      }
    }
  }
  return $steps
}

set mend_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max 10.0]
set mend_setup [sta::worst_slack -max]
set mend_leads [report_macro_leads $reports/7_eco_macro_clocks_routed.rpt [macro_input_registers] 41.0 59.0]
puts [format "eco: after routing, setup %.2f ps, %d port ends under 10 ps of hold, %d macros outside a lead of 41 to 59 ps" \
  $mend_setup [llength $mend_ends] $mend_leads]
if {[llength $mend_ends] || $mend_setup < 4.0 || $mend_leads} {
  remove_fillers
  set pins_before [net_pins]
  set cells_before [cell_states]
  if {$mend_leads} {
    lassign [correct_macro_leads [macro_input_registers] 42.0 56.0] gates branches
    puts "eco: $gates macro clock gates and $branches register branches delayed for the macro clock leads"
  }
  global_route -start_incremental
  if {$mend_setup < 4.0} {
    repair_timing -setup -setup_margin 4.0
    puts "eco: [trim_port_chains 6.0 10.0] port hold cells taken one size down for setup"
  }
  repair_hold -hold_margin 10.0 -hold_missed_only -setup_margin 6.0
  route_edit $pins_before $cells_before
}

# Report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [port_hold_cell_count] port hold cells, [all_hold_cell_count] hold cells in all"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/7_eco_hold.rpt
set outside [report_macro_leads $reports/7_eco_macro_clocks.rpt [macro_input_registers] 40.0 60.0]
puts "eco: $outside macros outside a lead of 40 to 60 ps"
report_port_skew eco

# Check hold behind every input port at each corner alone
time_port_hold $::env(BUILD_DIR)/7_eco.odb [dict create slow $::env(BUILD_DIR)/7_eco.spef fast $::env(BUILD_DIR)/7_eco.spef] \
  $reports/7_eco_port_hold PORT_HOLD_LEAST 0

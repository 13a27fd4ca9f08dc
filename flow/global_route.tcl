# Global route

read_db $::env(BUILD_DIR)/4_cts.odb
source [file join [file dirname [info script]] platform.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS_DIR)

# Route signals and clocks on M2 to M7
# M8 and M9 carry the supply grid only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Choose the port reference pin again on the global routes
# Read before any wires, the SDC took a register whose latency lay up to
# 10 ps under the mean clock arrival at FF, and the hold repair padded every
# input by that much.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing

# Report before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair timing on the global routes
# Setup lost up to 5 ps from here to extraction, where the hold buffers sit on
# paths that are also long, so setup keeps 5 ps. Hold keeps the ECO round's
# 12 ps, so that few ends are left to repair on the routed layout, without
# taking setup under 5 ps. Ends that already meet it get no padding.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 12.0 -hold_missed_only -setup_margin 5.0
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

# Antennas
# The kit's LEF has no antenna rules, so nothing is expected here.
check_antennas -report_file $reports/5_1_antennas.rpt

# Report
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_limits.rpt

write_db $::env(BUILD_DIR)/5_1_grt.odb

# Global placement

read_db $::env(BUILD_DIR)/2_4_pdn.odb
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the TPC inputs and propagator in the north band for global placement
# Left free, the placer put the curvature and energy-loss half of the TPC
# propagator in the centre band and the distance half in the north band, and
# the products and sums between them crossed the north bank row (-203 ps at
# placement). The placer keeps every other cell out of such a region, so the
# region leaves the band's lowest 5 um to the bank request registers, which
# face the macros' address pins, and is taken away after this placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_y0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set region_y0 [expr {$band_y0 + 5 * $dbu}]
set region [odb::dbRegion_create $block tpc_side]
odb::dbBox_create $region [$core xMin] $region_y0 [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region tpc_side]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_tpc_prop\\/*} [$inst getName]] || [string match {u_tpc_in\\/*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "global_place: no cell of the TPC inputs or propagator found"
}
puts [format "global_place: %d cells of the TPC inputs and propagator held above y %.2f" $members \
  [expr {$region_y0 / double($dbu)}]]

# Place for timing and routability
# Cells fill only a quarter of the free rows, so a target density of 0.6 keeps
# the logic of each unit together instead of spreading it over the die.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60 \
  -pad_left 1 \
  -pad_right 1

# Free the TPC cells again
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/3_1_gpl.odb

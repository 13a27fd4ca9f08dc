# Timing model of one corner

# Read one corner only
# With several corners in one session the fast model takes the slow clock to
# output, which hides hold at the top, so each corner is a session of its own.
read_db $::env(BUILD_DIR)/$::env(FINAL).odb
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the hand-off constraints without port driving cells
# A timing model counts the clock port's driving cell into every arc, which
# makes hold at the top look 20 to 25 ps better than flat timing does.
read_sdc $::env(VIEW_SDC)
read_spef $::env(BUILD_DIR)/$::env(FINAL).spef
report_worst_slack -max
report_worst_slack -min

# Write the model
set design $::env(DESIGN)
set model $::env(BUILD_DIR)/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "views: wrote $model"

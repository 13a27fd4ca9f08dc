# Libraries and parasitics

set_thread_count $::env(THREADS)

# Read timing libraries, setup at SS and hold at FF
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Set wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep repairs to the cells that synthesis may use
set_dont_use $::env(DONT_USE_CELLS)

# Let repairs resize the scan flops once they are in
unset_dont_use {SDFH*}

# Repair hold with the kit's delay cells as well as its buffers
# The HB cells are buffers of one to four slow stages, barred with the other
# small cells for every other repair. Without them, hold repair built chains of
# up to five buffers (about 110 ps at SS) where one delay cell serves.
set hold_delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
proc repair_hold {args} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_delay_cells
}

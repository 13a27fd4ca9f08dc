# Power grid

read_db $::env(BUILD_DIR)/2_3_tap.odb
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# The grid carries up to 312 mW of macros (8 mW per 256x128 macro, 6 mW per
# smaller one) and about 200 mW of logic, so 0.73 A at 0.70 V against 21 mV (3%).
# On average the block takes under 1% of it:
#   rails: 0.29 A of logic over 62,000 um2 of rows gives 2.5 uA per um of each
#     VDD rail (one every 0.54 um). M1 and M2 together are 28 ohm/um, so with a
#     stack every P um the drop is 2.5e-6 * 28 * P^2 / 8, 0.1 mV for P = 3.36.
#   stacks: each carries 2.5e-6 * P = 8 uA through about 46 ohm (two cuts of
#     V2 to V8 but one of V5), 0.4 mV.
#   macros: 11.4 mA for a 256x128 macro spreads over its 109 M4 stripes of each
#     net, 0.1 mA each. A stripe takes one stack to the M8 strap above it
#     (20 ohm, 2 mV), which meets an M9 strap within 1.7 um (3.5 ohm/um,
#     0.6 mV), and feeds at most 8 um each way along 5 ohm/um of M4 (1 mV).
# Dense logic draws up to ten times the average, and there the stacks set the
# drop. With the macros at the figures above and SS power, the worst rail of
# the routed block lost 2.7% at a pitch of 5.04 um and 1.9% at 3.36 um.
# The straps are narrow for two reasons. A strap of each net then lies wholly
# over the narrowest macro (8.36 um). And pdngen draws a macro's M8 strap out
# to the far edge of any M9 strap that crosses the macro's end, so a strap no
# wider than 0.8 um keeps that M8 clear of the rail stacks, which start
# 1.08 um from the macro.
set pitch 3.36
set width 0.8
set macro_halo 0.1

# Keep the strap edges off the ends of the macros' M8 straps
# Where an M9 strap only grazes the end of an M8 strap, pdngen finds no room
# for a via and warns (PDN-0110). The offset is taken, in 10 nm steps, to keep
# the M8 ends farthest from any M9 strap edge.
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ends [expr {[$box xMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}]
  }
}
set half_pitch [expr {$pitch / 2}]
set offset 0.0
set best_clearance -1.0
for {set step 0} {$step * 0.01 < $half_pitch} {incr step} {
  set trial [expr {$width / 2 + $step * 0.01}]
  set clearance $half_pitch
  foreach end $ends {
    set phase [expr {fmod($end - $core_x0 - $trial + 100 * $pitch, $half_pitch)}]
    set clearance [expr {min($clearance, abs($phase - $width / 2), abs($half_pitch - $width / 2 - $phase))}]
  }
  if {$clearance > $best_clearance + 1e-6} {
    set best_clearance $clearance
    set offset $trial
  }
}
puts [format "pdn: M9 straps %.2f um wide at %.2f um, offset %.2f um, edges %.3f um from any macro strap end" \
  $width $pitch $offset $best_clearance]

# Rails and M9 straps over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset

# Stack vias from the rails to M9
# Every cut of the stack is set 0.114 um apart, which keeps V6 cuts 45 nm and
# V8 cuts 57 nm apart. Split cuts are not used: they leave the M6 of a stack
# in pieces 16 nm apart. Two columns keep the stack narrow for the vertical
# tracks on M3, M5 and M7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Lay an M8 strap on every macro supply stripe
# The macro pins are M4 stripes 96 nm wide across the whole macro, VSS from 0
# and VDD from 384 nm in every 768 nm. pdngen drops a stack from a stripe to
# an M9 strap that ends across the stripe, which left a directory macro with
# no VSS, so each stripe gets an M8 strap of its own width right above it.
# Its stack stands at the middle of the macro, and every M9 strap that
# crosses the M8 strap joins it. The halo is small but not 0, which would mean
# the macro's own 1.08 um and take the stacks off the rails next to it.
define_pdn_grid -macro -name macros -cells {fakeram.*} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M8 -width 0.096 -pitch 0.768 -offset 0.048 -starts_with GROUND
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $::env(REPORTS_DIR)/2_4_pdn_failed_vias.rpt

# Report
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      } else {
        incr wires
      }
    }
  }
  puts "pdn: $net_name has $wires strap shapes and $vias vias, [llength [$net getITerms]] pins"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_4_pdn.odb

# Layout picture of the ECO's cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight the patch's gates and buffers, and the new registers and clock gate
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match *under_cut* $name] || [string match *eco1_clkbuf $name]} {
    gui::highlight_inst $name 4
    incr count
  }
}
puts "eco1_picture: $count cells of the patch"

# Hide wires, supply straps and the fill
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]

set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "eco1_picture: $::env(PICTURE_FILE)"

# Layout picture of the spare clusters

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight the spare cells, the tie cells of their clusters among them
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    gui::highlight_inst $name 4
    incr count
  }
}
puts "spares_picture: $count spare cells"
if {$count == 0} {
  error "spares_picture: no spare cells in $::env(PICTURE_DEF)"
}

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
puts "spares_picture: $::env(PICTURE_FILE)"

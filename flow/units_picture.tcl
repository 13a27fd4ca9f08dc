# Layout picture by unit

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units in the order of the highlight groups
set units {
  {lanes {^g_lane\[\d+\]\.u_lane/}}
  {crossbar {^u_xbar/}}
  {"binning, ingest" {^u_(binning|ingest)/}}
  {dispatcher {^u_dispatch/}}
  {"sorter, arbiter" {^(g_lane\[\d+\]\.u_sorter|u_arbiter)/}}
  {propagators {^u_(its|tpc)_prop/}}
  {"stream inputs" {^u_(its|tpc)_in/}}
  {"configuration, ring" {^u_(cfg|ring|reset_\w+)/}}
}

proc unit_of {name} {
  set group 0
  foreach unit $::units {
    if {[regexp [lindex $unit 1] $name]} {
      return $group
    }
    incr group
  }
  return -1
}

# Give each cell the unit of its name, or else of the cell that drives it
# Buffers and hold cells added by the layout steps carry no unit in their
# names, so they take the unit of the logic in front of them.
set group_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$master isCore] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set group [unit_of $name]
  if {$group >= 0} {
    dict set group_of $inst $group
  } else {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 4 && [llength $unnamed] > 0} {incr pass} {
  set left {}
  foreach inst $unnamed {
    set group -1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [dict exists $group_of [$driver getInst]]} {
          set group [dict get $group_of [$driver getInst]]
          break
        }
      }
      if {$group >= 0} {
        break
      }
    }
    if {$group >= 0} {
      dict set group_of $inst $group
    } else {
      lappend left $inst
    }
  }
  set unnamed $left
}
puts "units_picture: [dict size $group_of] cells by unit, [llength $unnamed] left without one"

# Colour the cells
dict for {inst group} $group_of {
  gui::highlight_inst [$inst getName] $group
}

# Hide wires, supply straps and the fill, so that macros and colours show
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]

# Write the legend to the right of the die
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set legend_x [expr {$width + 8.0}]
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set step [expr {$height / 11.0}]
set y [expr {$height - $step}]
foreach unit $units colour $colours {
  add_label -position [list $legend_x $y] -anchor "left center" -color $colour -size 14 [lindex $unit 0]
  set y [expr {$y - $step}]
}
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 14 "macros"

save_image -area [list 0 0 [expr {$width + 130.0}] $height] -width $::env(PICTURE_WIDTH) {*}$options \
  $::env(PICTURE_FILE)
puts "units_picture: $::env(PICTURE_FILE)"

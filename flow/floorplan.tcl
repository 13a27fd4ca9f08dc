# Floorplan

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source [file join [file dirname [info script]] platform.tcl]
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells, %.0f um2; %d macros, %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area]

# Size the core for 56% utilization at an aspect of 1.22
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set utilization 0.56
set aspect 1.22
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Macros and their row pitch
set bank_width 16.72
set bank_height 84.0
set min_channel 8.0

# Keep back-to-back macros two sites apart
# Their M4 obstructions count as wide metal, which needs 72 nm of space, so
# pairs that meet at their plain edges may not abut.
set back_gap [expr {2 * $site_width}]
set row_min_width [expr {18 * $bank_width + 9 * ($min_channel + $back_gap)}]

set core_width [expr {sqrt($core_area * $aspect)}]
if {$core_width < $row_min_width} {
  puts "floorplan: width raised from [format %.1f $core_width] um to fit nine macro pairs"
  set core_width $row_min_width
}

# Snap the height to 2.16 um so that rows and M4 tracks meet at every macro edge
set y_grid 2.16
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_area / $core_width + $y_grid / 2}] $y_grid]

# Hold the outline fixed since RTL freeze
# It was derived as above at LANES = 2 from 16,087 um2 of cells and 52,668 um2
# of macros, and no longer follows the cell area, so that later netlists keep
# the same die.
puts [format "floorplan: derived core %.3f x %.3f um, frozen core 387.018 x 317.520 um" \
  $core_width $core_height]
set core_width 387.018
set core_height 317.520
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_aspect [expr {$core_width / $core_height}]
puts [format "floorplan: core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um" \
  $core_width $core_height $core_aspect $die_width $die_height]
puts [format "floorplan: utilization %.1f%% of the core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$core_aspect < 1.0 || $core_aspect > 1.3} {
  error "floorplan: aspect $core_aspect is outside 1 to 1.3"
}

# Bands from south to north
set north_band 30.0
set south_band 20.0
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set south_row_y [expr {ceil(($core_y0 + $south_band) / $y_grid - 1e-6) * $y_grid}]
set north_row_y [snap [expr {$core_y1 - $north_band - $bank_height}] $y_grid]
set centre_y0 [expr {$south_row_y + $bank_height}]
set centre_y1 $north_row_y
set centre_height [expr {$centre_y1 - $centre_y0}]
puts [format "floorplan: south row at %.2f, centre band %.2f to %.2f (%.2f um), north row at %.2f" \
  $south_row_y $centre_y0 $centre_y1 $centre_height $north_row_y]
if {$centre_height < 92.0} {
  error "floorplan: centre band of $centre_height um is under 92 um"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: [llength [$block getRows]] rows"

# Find macros by master and by the index in their path
# Names may carry escaped brackets, as read from the netlist.
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set indices [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
    if {[llength $indices] == 0} {
      continue
    }
    set index 0
    foreach value $indices {
      set index [expr {$index * 8 + $value}]
    }
    dict set found $index $inst
  }
  return $found
}

set banks [find_macros fakeram_256x128 {g_group\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]}]
set its_stores [find_macros fakeram_256x128 {g_its\\?\[(\d+)\\?\]}]
set directories [find_macros fakeram7_256x32 {g_dir\\?\[(\d+)\\?\]}]
set candidates [find_macros fakeram_256x64 {g_lane\\?\[(\d+)\\?\]}]
set lanes $::env(LANES)
puts "floorplan: found [dict size $banks] banks, [dict size $its_stores] ITS stores,\
  [dict size $directories] directories, [dict size $candidates] candidate stores"
if {[dict size $banks] != 32 || [dict size $its_stores] != 4 ||
    [dict size $directories] != 2 || [dict size $candidates] != $lanes} {
  error "floorplan: macro count differs from 32 banks, 4 ITS stores, 2 directories and $lanes candidate stores"
}

# Share the spare row width between the nine pin channels
# The pitches are rounded up to whole sites, so every macro lands on the site grid.
proc site_ceil {value} {
  return [expr {ceil($value / $::site_width - 1e-6) * $::site_width}]
}
set channel [snap [expr {($core_width - 18 * $bank_width) / 9 - $back_gap - $site_width}] $site_width]
set member_pitch [site_ceil [expr {$bank_width + $channel}]]
set pair_pitch [site_ceil [expr {$member_pitch + $bank_width + $back_gap}]]
set row_x0 [snap [expr {$core_x0 + ($core_width - 9 * $pair_pitch) / 2}] $site_width]
puts [format "floorplan: pin channels %.3f um, pairs %.3f um apart at a pitch of %.3f um, rows start at x %.3f" \
  [expr {$member_pitch - $bank_width}] [expr {$pair_pitch - $member_pitch - $bank_width}] $pair_pitch $row_x0]

set halo_x [expr {20 * $site_width}]
set halo_y [expr {4 * $row_height}]
set fixed_macros {}

# Place one macro and keep its halo with it
proc place_one {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo_x [expr {round($::halo_x * $::dbu)}]
  set halo_y [expr {round($::halo_y * $::dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  lappend ::fixed_macros $inst
}

# Facing pairs: the west macro is mirrored, so both pin edges face the channel
proc place_row {insts x0 y pitch offset} {
  set position 0
  foreach inst $insts {
    set pair [expr {$position / 2}]
    set member [expr {$position % 2}]
    set x [expr {$x0 + $pair * $pitch + $member * $offset}]
    place_one $inst $x $y [expr {$member == 0 ? "MY" : "R0"}]
    incr position
  }
}

set north_row [list [dict get $its_stores 0] [dict get $its_stores 1]]
set south_row [list [dict get $its_stores 2] [dict get $its_stores 3]]
for {set slice 0} {$slice < 16} {incr slice} {
  lappend north_row [dict get $banks $slice]
  lappend south_row [dict get $banks [expr {$slice + 16}]]
}
place_row $north_row $row_x0 $north_row_y $pair_pitch $member_pitch
place_row $south_row $row_x0 $south_row_y $pair_pitch $member_pitch

# Candidate stores at the east end of the centre band, directories west of centre
set small_height 42.0
set small_y [snap [expr {($centre_y0 + $centre_y1 - $small_height) / 2 + $y_grid / 2}] $y_grid]
set match_strip 20.0
set candidate_list {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend candidate_list [dict get $candidates $lane]
}
set candidate_span [expr {($lanes / 2) * $pair_pitch + ($lanes % 2) * $bank_width}]
set candidate_x0 [snap [expr {$core_x1 - $match_strip - $candidate_span}] $site_width]
place_row $candidate_list $candidate_x0 $small_y $pair_pitch $member_pitch

set directory_width 8.36
set directory_pitch [site_ceil [expr {$directory_width + $channel}]]
set directory_x0 [snap [expr {$core_x0 + 0.38 * $core_width - $directory_pitch / 2}] $site_width]
place_row [list [dict get $directories 0] [dict get $directories 1]] \
  $directory_x0 $small_y 0 $directory_pitch
puts [format "floorplan: candidate stores from x %.3f, directories from x %.3f, both at y %.3f" \
  $candidate_x0 $directory_x0 $small_y]

foreach inst $fixed_macros {
  set box [$inst getBBox]
  puts [format "floorplan:   %-4s %8.3f %8.3f  %s" [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getName]]
}

# Cut the rows inside the halos
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo_x -halo_width_y $halo_y
puts "floorplan: [llength [$block getRows]] rows after cutting around [llength $fixed_macros] macros"

# Block the mouths of the pin channels and thin out their middle
# The channel holds the write data register and clock gates of its pair, and
# its mouths must stay free for the wires that leave the pins. The blockages
# stop a tap and two sites short of the channel's edges, where the rows keep their
# end taps.
set mouth 4.32
set tap_clearance [expr {[microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]] + 2 * $site_width}]
set channel_blockages 0
proc block_channel {x0 x1 y0 y1} {
  set to_dbu [list [expr {round($x0 * $::dbu)}] [expr {round($x1 * $::dbu)}] \
    [expr {round($y0 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  lassign $to_dbu left right bottom top
  set mouth [expr {round($::mouth * $::dbu)}]
  set boxes [list [list $left $bottom $right [expr {$bottom + $mouth}] 0] \
    [list $left [expr {$top - $mouth}] $right $top 0] \
    [list $left [expr {$bottom + $mouth}] $right [expr {$top - $mouth}] 40]]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max density
    set blockage [odb::dbBlockage_create $::block $x_min $y_min $x_max $y_max]
    if {$density > 0} {
      $blockage setMaxDensity $density
    }
    incr ::channel_blockages
  }
}

foreach row_y [list $north_row_y $south_row_y] {
  for {set pair 0} {$pair < 9} {incr pair} {
    set x0 [expr {$row_x0 + $pair * $pair_pitch}]
    block_channel [expr {$x0 + $bank_width + $halo_x + $tap_clearance}] \
      [expr {$x0 + $member_pitch - $halo_x - $tap_clearance}] $row_y [expr {$row_y + $bank_height}]
  }
}
for {set pair 0} {$pair < $lanes / 2} {incr pair} {
  set x0 [expr {$candidate_x0 + $pair * $pair_pitch}]
  block_channel [expr {$x0 + $bank_width + $halo_x + $tap_clearance}] \
    [expr {$x0 + $member_pitch - $halo_x - $tap_clearance}] $small_y [expr {$small_y + $small_height}]
}
puts "floorplan: $channel_blockages placement blockages in the pin channels"

# Place the pins by edge
proc ports_like {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set west [ports_like its_*]
set north [ports_like tpc_*]
set east [ports_like match_*]
set south [concat [ports_like ring_*] [ports_like scan_*] [ports_like clk] [ports_like rst_n]]
set_io_pin_constraint -pin_names $west -region left:[format %.2f-%.2f $centre_y0 $centre_y1]
set_io_pin_constraint -pin_names $east -region right:[format %.2f-%.2f $centre_y0 $centre_y1]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
foreach bus {its_tdata tpc_tdata match_tdata ring_in_data ring_out_data scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_like ${bus}*]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
puts "floorplan: pins west [llength $west], north [llength $north], east [llength $east], south [llength $south]"

write_db $::env(BUILD_DIR)/2_1_floorplan.odb

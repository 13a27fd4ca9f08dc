# Spare cells for metal-only ECOs
#
# Clusters of one fixed mix of LVT cells stand at fixed places, found here by
# query: about ten in the north band, thirty in three rows of the centre band,
# ten in the south band, and one at mid-height in each bank channel. They are
# made after global placement and set FIRM, so that the later placement,
# repair, hold insertion and filler insertion go around them. Their inputs are
# tied through the cluster's own tie cells and their outputs stay open. The
# gates and ties are dont_touch, since the tree step deletes buffers and
# inverters that drive nothing; the flip-flops are left free, since a
# dont_touch flip-flop stops the tree builder. No spare joins a scan chain or
# the clock tree: their clock, data, scan enable and scan input are tied low.

read_db $::env(BUILD_DIR)/3_1_gpl.odb
source [file join [file dirname [info script]] platform.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# The mix of one cluster: cell, count, and the tie net of each input pin
# Each tie cell feeds at most 16 pins. NAND2 and OAI22 inputs are tied high,
# every other input low.
set mix {
  NAND2x1  3 {A hi0 B hi0}
  NOR2x1   3 {A lo0 B lo0}
  INVx1    3 {A lo0}
  AOI22x1  2 {A1 lo1 A2 lo1 B1 lo1 B2 lo1}
  OAI22x1  2 {A1 hi0 A2 hi0 B1 hi0 B2 hi0}
  AO22x1   1 {A1 lo1 A2 lo1 B1 lo1 B2 lo1}
  XOR2x1   1 {A lo0 B lo0}
  BUFx2    1 {A lo0}
  BUFx4    1 {A lo0}
  HB1xp67  2 {A lo0}
  SDFHx1   2 {D lo2 SI lo2 SE lo2 CLK lo2}
}
set centre_mix {
  ICGx2    1 {ENA lo2 SE lo2 CLK lo2}
}
set ties {hi0 TIEHIx1 H lo0 TIELOx1 L lo1 TIELOx1 L lo2 TIELOx1 L}
set tie_limit 16
set flavour ASAP7_75t_L

# Core, rows and site
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row_height 0
set site_width 0
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [microns [[$row getSite] getWidth]]
  set row_height [microns [[$row getSite] getHeight]]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Macros by row: the north and south rows hold the banks and ITS stores, the
# centre band the candidate and directory macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bottoms [lsort -real -unique [lmap inst $macros {microns [[$inst getBBox] yMin]}]]
set south_y [lindex $bottoms 0]
set north_y [lindex $bottoms end]
set north_row {}
set south_row {}
set centre_macros {}
foreach inst $macros {
  set y [microns [[$inst getBBox] yMin]]
  if {$y == $north_y} {
    lappend north_row $inst
  } elseif {$y == $south_y} {
    lappend south_row $inst
  } else {
    lappend centre_macros $inst
  }
}
if {[llength $north_row] != [llength $south_row] || [llength $north_row] < 2} {
  error "spares: north and south macro rows of [llength $north_row] and [llength $south_row] macros"
}

# Halo of one macro in microns, {left bottom right top}
proc halo_of {inst} {
  set halo [$inst getHalo]
  if {$halo == "NULL"} {
    return {0 0 0 0}
  }
  return [list [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
}

proc row_box {insts} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    lassign [halo_of $inst] left bottom right top
    set x0 [expr {min($x0, [microns [$box xMin]] - $left)}]
    set y0 [expr {min($y0, [microns [$box yMin]] - $bottom)}]
    set x1 [expr {max($x1, [microns [$box xMax]] + $right)}]
    set y1 [expr {max($y1, [microns [$box yMax]] + $top)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set north_box [row_box $north_row]
set south_box [row_box $south_row]
set bands [dict create \
  north [list $core_x0 [lindex $north_box 3] $core_x1 $core_y1] \
  centre [list $core_x0 [lindex $south_box 3] $core_x1 [lindex $north_box 1]] \
  south [list $core_x0 $core_y0 $core_x1 [lindex $south_box 1]]]
dict for {name box} $bands {
  puts [format "spares: %s band x %.2f to %.2f, y %.2f to %.2f" $name {*}[lmap v {0 2 1 3} {lindex $box $v}]]
}

# Bank channels: gaps wider than 2 um between neighbours of a macro row, inside their halos
set min_channel 2.0
set channels {}
foreach macro_row [list $north_row $south_row] {
  set sorted [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macro_row]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set left [lindex $sorted [expr {$i - 1}]]
    set right [lindex $sorted $i]
    set x0 [expr {[microns [[$left getBBox] xMax]] + [lindex [halo_of $left] 2]}]
    set x1 [expr {[microns [[$right getBBox] xMin]] - [lindex [halo_of $right] 0]}]
    if {$x1 - $x0 >= $min_channel} {
      lappend channels [list $x0 [microns [[$left getBBox] yMin]] $x1 [microns [[$left getBBox] yMax]]]
    }
  }
}
puts "spares: [llength $channels] bank channels"

# Keep-outs: the hard placement blockages (the channel mouths), and each pair
# of centre macros with its channel and halos, and a margin of two rows
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set mouths [llength $keep_outs]
set centre_macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $centre_macros]
set margin [expr {2 * $row_height}]
set pairs 0
for {set i 0} {$i < [llength $centre_macros]} {incr i 2} {
  set members [lrange $centre_macros $i [expr {$i + 1}]]
  lassign [row_box $members] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  incr pairs
}
puts "spares: $mouths channel mouth blockages and $pairs centre macro pairs kept clear"

# Target points, each a cluster's centre
set per_band 10
set targets {}
proc band_points {tag box columns rows} {
  lassign $box x0 y0 x1 y1
  set points {}
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      lappend points [list [format "%s%02d" $tag $index] $x $y]
      incr index
    }
  }
  return $points
}
lappend targets {*}[band_points n [dict get $bands north] $per_band 1]
lappend targets {*}[band_points c [dict get $bands centre] $per_band 3]
lappend targets {*}[band_points s [dict get $bands south] $per_band 1]
set index 0
foreach channel [lsort -command {apply {{a b} {
    set order [expr {[lindex $b 1] - [lindex $a 1]}]
    if {$order == 0} {
      set order [expr {[lindex $a 0] - [lindex $b 0]}]
    }
    expr {$order > 0 ? 1 : ($order < 0 ? -1 : 0)}}}} $channels] {
  lassign $channel x0 y0 x1 y1
  lappend targets [list [format "b%02d" $index] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  incr index
}

# Cells already fixed in each row: taps and macros
set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED SUGGESTED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [to_dbu $row_height]} {
    take $y [$box xMin] [$box xMax]
  }
}

# A span is free when a row covers it and nothing fixed or kept out meets it
proc span_free {y x0 x1} {
  set covered 0
  if {![dict exists $::rows_at $y]} {
    return 0
  }
  foreach segment [dict get $::rows_at $y] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  set top [expr {$y + [to_dbu $::row_height]}]
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < [to_dbu $bx1] && [to_dbu $bx0] < $x1 && $y < [to_dbu $by1] && [to_dbu $by0] < $top} {
      return 0
    }
  }
  return 1
}

# Lay a cluster's cells into rows of nearly equal width, one site apart
proc cluster_rows {cells row_count} {
  set rows [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0]
  set gap [to_dbu $::site_width]
  foreach cell [lsort -decreasing -integer -index 1 $cells] {
    set least 0
    for {set i 1} {$i < $row_count} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $least]} {
        set least $i
      }
    }
    lset rows $least [concat [lindex $rows $least] [list $cell]]
    lset widths $least [expr {[lindex $widths $least] + [lindex $cell 1] + $gap}]
  }
  return [list $rows $widths]
}

# Offsets from a target, nearest first: two sites across, one row up or down
set search 16.0
set offsets {}
set step_x [expr {2 * $site_width}]
set reach_x [expr {int($search / $step_x)}]
set reach_y [expr {int($search / $row_height)}]
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    set dx [expr {$i * $step_x}]
    set dy [expr {$j * $row_height}]
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $i $j]
  }
}
set offsets [lsort -real -index 0 $offsets]

set cluster_rows 4
set made 0
set by_type [dict create]
set tie_count 0
set clusters {}
set cluster_boxes {}
foreach target $targets {
  lassign $target tag tx ty
  set region [string index $tag 0]

  # Cells of this cluster, each {type width pins}
  set cells {}
  set entries $mix
  if {$region eq "c"} {
    lappend entries {*}$centre_mix
  }
  foreach {type count pins} $entries {
    set master [$db findMaster ${type}_$flavour]
    if {$master == "NULL"} {
      error "spares: no master ${type}_$flavour"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $type [$master getWidth] $pins $k]
    }
  }
  foreach {tie type pin} $ties {
    set master [$db findMaster ${type}_$flavour]
    lappend cells [list $type [$master getWidth] {} $tie]
  }
  lassign [cluster_rows $cells $cluster_rows] rows widths
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {$cluster_rows * [to_dbu $row_height]}]

  # Find the nearest free place on the site grid and rows
  set site [to_dbu $site_width]
  set row_step [to_dbu $row_height]
  set found 0
  foreach offset $offsets {
    lassign $offset distance i j
    set x0 [expr {[to_dbu [expr {$tx + $i * $step_x}]] - $width / 2}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
    set y0 [expr {[to_dbu [expr {$ty + $j * $row_height}]] - $height / 2}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_step) * $row_step}]
    set free 1
    for {set r 0} {$r < $cluster_rows} {incr r} {
      if {![span_free [expr {$y0 + $r * $row_step}] [expr {$x0 - $site}] [expr {$x0 + $width + $site}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      set found 1
      break
    }
  }
  if {!$found} {
    error [format "spares: no free place within %.0f um of %.2f %.2f for cluster %s" $search $tx $ty $tag]
  }

  # Make the tie cells and their nets, then the cells, and tie every input
  set nets [dict create]
  set insts {}
  set pin_count [dict create]
  for {set r 0} {$r < $cluster_rows} {incr r} {
    set y [expr {$y0 + $r * $row_step}]
    set orient R0
    foreach segment [dict get $rows_at $y] {
      if {[lindex $segment 0] <= $x0 && $x0 < [lindex $segment 1]} {
        set orient [lindex $segment 2]
      }
    }
    set x $x0
    foreach cell [lindex $rows $r] {
      lassign $cell type cell_width pins k
      if {$pins eq ""} {
        set name spare_${tag}_$k
      } else {
        set name spare_${tag}_[string tolower $type]_$k
      }
      set inst [odb::dbInst_create $block [$db findMaster ${type}_$flavour] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      take $y [expr {$x - $site}] [expr {$x + $cell_width + $site}]
      if {$pins eq ""} {
        set net [odb::dbNet_create $block spare_${tag}_tie_$k]
        [$inst findITerm [dict get {TIEHIx1 H TIELOx1 L} $type]] connect $net
        dict set nets $k $net
        incr tie_count
      }
      lappend insts [list $inst $type $pins]
      dict incr by_type $type
      set x [expr {$x + $cell_width + $site}]
      incr made
    }
  }
  foreach item $insts {
    lassign $item inst type pins
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $nets $tie]
      dict incr pin_count $tie
    }
    if {$type ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  dict for {tie count} $pin_count {
    if {$count > $tie_limit} {
      error "spares: tie $tie of cluster $tag feeds $count pins, over $tie_limit"
    }
  }
  lappend cluster_boxes [list [expr {$x0 - $site}] $y0 [expr {$x0 + $width + $site}] [expr {$y0 + $height}]]
  set cx [microns [expr {$x0 + $width / 2}]]
  set cy [microns [expr {$y0 + $height / 2}]]
  lappend clusters [list $tag $cx $cy [llength $insts]]
  puts [format "spares: cluster %s of %d cells at %.2f %.2f (target %.2f %.2f)" \
    $tag [llength $insts] $cx $cy $tx $ty]
}
global_connect

# Open the density-limited blockages in the channels' middles over each cluster
# The detailed placer takes a fixed cell under such a blockage for a fault
# (DPL-0033), so each one that meets a cluster is cut into the parts below and
# above it, with the same density limit.
set cut 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || $density <= 0} {
    continue
  }
  set box [$blockage getBBox]
  set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
  set over {}
  foreach cluster $cluster_boxes {
    lassign $cluster cx0 cy0 cx1 cy1
    if {$cx0 < $bx1 && $bx0 < $cx1 && $cy0 < $by1 && $by0 < $cy1} {
      lappend over $cluster
    }
  }
  if {![llength $over]} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  set y $by0
  foreach cluster [lsort -integer -index 1 $over] {
    lassign $cluster cx0 cy0 cx1 cy1
    if {$cy0 > $y} {
      [odb::dbBlockage_create $block $bx0 $y $bx1 $cy0] setMaxDensity $density
    }
    set y [expr {max($y, $cy1)}]
  }
  if {$y < $by1} {
    [odb::dbBlockage_create $block $bx0 $y $bx1 $by1] setMaxDensity $density
  }
  incr cut
}
puts "spares: $cut channel blockages opened over their clusters"

set summary {}
dict for {type count} $by_type {
  lappend summary "$count $type"
}
puts "spares: [llength $clusters] clusters, $made cells: [join $summary {, }]"

write_db $::env(BUILD_DIR)/3_1_spares.odb

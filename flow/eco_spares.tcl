# ----------------------------------------------------------------------------
# eco_spares.tcl : release 1.2 spare cells on the routed layout
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_common.tcl
source flow/spare_common.tcl

set start_dir $::env(SPARE_START_DIR)
load_start $start_dir

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/eco/reports
file mkdir $reports
set fill_cells $::env(FILL_CELLS)
set tie_fanout $::env(TIE_FANOUT)

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set summary [start_report $start_dir]

# Every cell of the start, fill aside, and the free area that fill holds
set start_cells {}
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$master getType]]
}

# Places in bins of the pitch, for searches near a point
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]

# Centres of the placed standard cells of the start
set cell_places {}
dict for {name cell} $start_cells {
  if {[lindex $cell 3] eq "BLOCK"} continue
  lappend cell_places [list {*}[centre [$block findInst $name]] $name]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Rows hold cells; SRAMs and their halos, and the notch, do not.
set keepouts [macro_keepouts]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A checkerboard of sites at the pitch: every point of the plane then lies
# within one pitch (Manhattan) of a site. The units named dense get a
# second, finer board over the middle 90% of their cells.
set core [$block getCoreArea]

set candidates [board [expr {[$core xMin] + $pitch / 2}] [expr {[$core yMin] + $pitch / 2}] \
                      [$core xMax] [$core yMax] $pitch]

lappend candidates {*}[dense_boards $start_cells]

# A site off the rows moves to the nearest placed cell within half the
# pitch, or is dropped; the reach check below fills the gaps.
set cell_bins [binned $cell_places]
set sites {}
foreach site [lsort -unique $candidates] {
  if {[on_rows {*}$site]} {
    lappend sites $site
    continue
  }
  lassign [closest $cell_bins {*}$site] distance place
  if {$distance <= $pitch / 2} {
    lappend sites [lrange $place 0 1]
  }
}
set sites [lsort -unique $sites]

puts "spares: [llength $sites] sites on the boards"

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# The tie nets are short and stay on the two lowest routing layers.
set_routing_layers -signal $::env(SPARE_TIE_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set register_cell $::env(SPARE_REGISTER)

# Inputs tied high: the register's reset, which is active low. Every
# other input is tied low, the register's clock too, so that the clock
# tree stays as it is until a change uses the register.
set high_pins $::env(SPARE_HIGH_PINS)
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spares {}
set ties {}
set tie_nets {}
set registers {}
set cluster_table {}

set members [cluster_members]

# Each cluster takes the free runs of the rows (abutting fill cells) in a
# window around its site, widened until its cells fit: the widest cell
# first, each to the best free place (best_place), the ties last.
# The fill under the cells goes, and new fill closes the gaps after
# routing.
set fill_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    dict lappend fill_bins [bin_of {*}[centre $inst]] $inst
  }
}

proc window_fill {window} {
  lassign [bin_of [lindex $window 0] [lindex $window 1]] column0 line0
  lassign [bin_of [lindex $window 2] [lindex $window 3]] column1 line1
  set found {}
  for {set column $column0} {$column <= $column1} {incr column} {
    for {set line $line0} {$line <= $line1} {incr line} {
      if {![dict exists $::fill_bins [list $column $line]]} continue
      foreach inst [dict get $::fill_bins [list $column $line]] {
        if {[inside {*}[centre $inst] $window]} {
          lappend found [list $column $line] $inst
        }
      }
    }
  }
  return $found
}

# Runs as {x0 x1 y orient}, from fill cells that abut in a row
proc free_runs {found} {
  set pieces {}
  foreach {key inst} $found {
    set box [$inst getBBox]
    lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
  }
  set runs {}
  foreach piece [lsort -integer -index 2 [lsort -integer -index 0 $pieces]] {
    lassign $piece x0 x1 y orient
    if {[llength $runs] > 0} {
      lassign [lindex $runs end] rx0 rx1 ry
      if {$ry == $y && $rx1 == $x0} {
        lset runs end 1 $x1
        continue
      }
    }
    lappend runs [list $x0 $x1 $y $orient]
  }
  return $runs
}

# Metal2 tracks that the wires and vias of the start take in each row. A
# new pin under a taken track has no access there, and the router then
# moves the wire of the neighbour that takes it. A shape blocks every track
# within a via's pad and spacing of it.
set metal2      [[[ord::get_db] getTech] findLayer Metal2]
lassign [[$block findTrackGrid $metal2] getGridPatternX 0] track_origin track_count track_step
set track_reach [expr {round(0.35 * $dbu)}]
set row_origin  [$core yMin]
set taken_tracks {}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ($metal2 ne [$via getBottomLayer] && $metal2 ne [$via getTopLayer])} continue
    } elseif {[$shape getTechLayer] ne $metal2} {
      continue
    }
    set first_row [expr {([$shape yMin] - $row_origin) / $site_height}]
    set last_row  [expr {([$shape yMax] - 1 - $row_origin) / $site_height}]
    set first_track [expr {int(ceil(double([$shape xMin] - $track_reach - $track_origin) / $track_step))}]
    set last_track  [expr {int(floor(double([$shape xMax] + $track_reach - $track_origin) / $track_step))}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set track $first_track} {$track <= $last_track} {incr track} {
        dict set taken_tracks "$row $track" 1
      }
    }
  }
}
puts "spares: [dict size $taken_tracks] Metal2 track places taken in the rows"
set blocked_cost [expr {$::env(SPARE_BLOCKED_PIN_COST) * $dbu}]

# Metal1 x spans of each signal pin of a cell
proc pin_spans {cell} {
  if {[info exists ::spans($cell)]} {
    return $::spans($cell)
  }
  set spans {}
  foreach mterm [[master $cell] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set low 1e30
    set high -1e30
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
    if {$low <= $high} {
      lappend spans [list $low $high]
    }
  }
  set ::spans($cell) $spans
  return $spans
}

# Pins of a cell at x in a row that find no free Metal2 track over them
proc blocked_pins {cell x y} {
  set row [expr {($y - $::row_origin) / $::site_height}]
  set blocked 0
  foreach span [pin_spans $cell] {
    lassign $span low high
    set first [expr {int(ceil(double($x + $low - $::track_origin) / $::track_step))}]
    set last  [expr {int(floor(double($x + $high - $::track_origin) / $::track_step))}]
    set free 0
    for {set track $first} {$track <= $last} {incr track} {
      if {![dict exists $::taken_tracks "$row $track"]} {
        set free 1
        break
      }
    }
    incr blocked [expr {!$free}]
  }
  return $blocked
}

# The fill of a window and its free runs, for find_places
proc fill_runs {window} {
  set found [window_fill $window]
  list $found [free_runs $found]
}

set fill_removed 0

# A board site may look far for room, and is left out where none is found.
set board_left 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  set found [find_places fill_runs {*}$site [expr {400 * $dbu}]]
  if {$found eq {}} {
    incr board_left
    continue
  }
  add_cluster {*}$site {*}$found
}
set board_clusters [llength $cluster_table]

# A placed cell beyond the reach of every spare register, in row order,
# becomes the site of one more cluster where one fits with a register in
# that reach. The free runs of the rows decide where none can.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set register_bins [binned [lmap inst $registers { centre $inst }]]
set unreached 0
foreach place [lsort -integer -index 1 [lsort -integer -index 0 $cell_places]] {
  lassign $place x y
  if {[nearest $register_bins $x $y] <= $reach} continue
  set found [find_places fill_runs $x $y $reach 1]
  if {$found ne {}} {
    set centres [register_centres [lindex $found 1]]
    if {[nearest [binned $centres] $x $y] <= $reach} {
      add_cluster $x $y {*}$found
      foreach centre $centres {
        dict lappend register_bins [bin_of {*}$centre] $centre
      }
      continue
    }
  }
  incr unreached
}
set added_clusters [expr {[llength $cluster_table] - $board_clusters}]
set new_cells [concat $spares $ties]
puts "spares: [llength $cluster_table] clusters ($added_clusters for reach, $board_left board sites without\
 room), [llength $spares] spare cells, [llength $ties] tie cells, $unreached cells out of reach"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The packed places are legal already. The legalizer runs over them with
# every other cell locked, and must move none.
set packed [lmap inst $new_cells { $inst getLocation }]
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}

set legalized 0
set largest_move 0.0
foreach inst $new_cells place $packed {
  if {[list {*}[$inst getLocation]] ne $place} {
    incr legalized
  }
  set cluster [lindex [split [$inst getName] _] 1]
  lassign [lrange [lindex $cluster_table $cluster] 1 2] x y
  lassign [centre $inst] cx cy
  set largest_move [expr {max($largest_move, [um [expr {abs($cx - $x) + abs($cy - $y)}]])}]
}
puts [format "spares: farthest cell from its site %.1f um, %d moved by the legalizer" $largest_move $legalized]

# No later repair may size, buffer or remove a spare or its ties.
foreach inst $new_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route_changes

filler_placement -prefix spare_fill_ $fill_cells
global_connect
check_placement
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set spef $build_dir/eco/$::env(DESIGN_NAME).spef
extract_for_timing $spef
lappend summary "after the spares" {*}[slack_table]
worst_paths eco
set misses [slack_misses]
if {$legalized > 0} {
  lappend misses "$legalized spare cells moved by the legalizer"
}
if {$antenna_nets != 0} {
  lappend misses "$antenna_nets nets over the antenna rule"
}
lappend misses {*}[electrical_misses]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_wire_length -summary -detailed_route > $reports/layers_eco.txt

lassign [cell_changes $start_cells $fill_cells] added resized moved
set removed {}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# Distance from every placed cell of the start to the nearest spare register
set register_bins [binned [lmap inst $registers { centre $inst }]]
set farthest 0
set farthest_cell ""
foreach place $cell_places {
  lassign $place x y name
  set distance [nearest $register_bins {*}[centre [$block findInst $name]]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_cell $name
  }
}

set spare_area [cells_area $new_cells]

lappend summary "" \
  [format "%-32s %8d" "clusters" [llength $cluster_table]] \
  [format "%-32s %8d" "  on the boards" $board_clusters] \
  [format "%-32s %8d" "  added for reach" $added_clusters] \
  [format "%-32s %8d" "board sites without room" $board_left] \
  [format "%-32s %8d" "cells out of reach" $unreached] \
  [format "%-32s %8d" "spare cells" [llength $spares]] \
  [format "%-32s %8d" "tie cells" [llength $ties]] \
  [format "%-32s %8d" "standard cells of the start" [llength $cell_places]] \
  [format "%-32s %8.2f %%" "spares over those cells" [expr {100.0 * [llength $spares] / [llength $cell_places]}]] \
  [format "%-32s %8.1f um2" "area of spares and ties" $spare_area] \
  [format "%-32s %8.1f um2" "free area (fill) at the start" $fill_area] \
  [format "%-32s %8.2f %%" "share of the free area" [expr {100.0 * $spare_area / $fill_area}]] \
  [format "%-32s %8d" "fill cells removed" $fill_removed] \
  [format "%-32s %8.1f um" "farthest cell from its site" $largest_move] \
  [format "%-32s %8d" "cells the legalizer moved" $legalized] \
  [format "%-32s %8.1f um" "farthest cell from a register" [um $farthest]] \
  {*}[change_lines $added $removed $resized $moved] \
  [format "%-32s %8d" "tie nets" [llength $tie_nets]] \
  "" "signal wire by layer, start and end" {*}[layer_lines] \
  "" "misses: [expr {$misses eq {} ? {none} : [join $misses {; }]}]"

write_summary $summary

# Clusters and their cells, for the hand-off's table
write_spare_list $reports/spares.txt
write_lists [list added.txt $added removed.txt $removed resized.txt $resized moved.txt $moved]

if {[llength $misses] > 0} {
  error "spares: [join $misses {; }]"
}
report_stage eco
save_stage eco

# ----------------------------------------------------------------------------
# spares.tcl : spare clusters fixed on the rows before placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_common.tcl
source flow/spare_common.tcl
load_stage scan

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/spares/reports
file mkdir $reports
set tie_fanout $::env(TIE_FANOUT)

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Keep-outs: the SRAMs with their halos, the notch and the soft blockage
# strips. The rows stop at the halos and short of the notch already, but
# the strips lie over rows. They take no spare, though the placer may
# still put a cell there.
set keepouts [macro_keepouts]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Pieces {x0 x1} of a row run less the span from low to high, on the
# row's site grid
proc cut_span {pieces low high} {
  set left {}
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$high <= $x0 || $low >= $x1} {
      lappend left $piece
      continue
    }
    set end   [expr {$x0 + (($low - $x0) / $::site_width) * $::site_width}]
    set start [expr {$x1 - (($x1 - $high) / $::site_width) * $::site_width}]
    if {$end > $x0} {
      lappend left [list $x0 $end]
    }
    if {$start < $x1} {
      lappend left [list $start $x1]
    }
  }
  return $left
}

# Legal runs {x0 x1 y orient}: the rows clear of every keep-out
set rows {}
set legal_runs {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < [$box yMax] && $ky1 > [$box yMin]} {
      set pieces [cut_span $pieces $kx0 $kx1]
    }
  }
  foreach piece $pieces {
    lappend legal_runs [list {*}$piece [$box yMin] [$row getOrient]]
  }
}
set legal_runs [lsort -integer -index 2 [lsort -integer -index 0 $legal_runs]]

# The nearest point of the legal runs, at the middle of its row
proc legal_place {x y} {
  set best {}
  set best_distance 1e30
  foreach run $::legal_runs {
    lassign $run x0 x1 ry
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {$ry + $::site_height / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Spans that earlier clusters took, by row
set taken {}
proc take_places {places} {
  foreach place $places {
    lassign $place cell suffix px py
    dict lappend ::taken $py [list $px [expr {$px + [[master $cell] getWidth]}]]
  }
}

# The free runs of a window, for find_places: the legal runs cut to the
# window on the site grid, less the spans of earlier clusters. A window of
# open rows holds no fill.
proc row_runs {window} {
  lassign $window wx0 wy0 wx1 wy1
  set runs {}
  foreach run $::legal_runs {
    lassign $run x0 x1 ry orient
    set middle [expr {$ry + $::site_height / 2}]
    if {$middle < $wy0 || $middle > $wy1 || $x1 <= $wx0 || $x0 >= $wx1} continue
    set pieces [list [list $x0 $x1]]
    set pieces [cut_span $pieces -1e30 $wx0]
    set pieces [cut_span $pieces $wx1 1e30]
    if {[dict exists $::taken $ry]} {
      foreach span [dict get $::taken $ry] {
        set pieces [cut_span $pieces {*}$span]
      }
    }
    foreach piece $pieces {
      lappend runs [list {*}$piece $ry $orient]
    }
  }
  list {} $runs
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# The core board, and the finer boards of the units named dense. A site on
# a keep-out or off the rows moves to the nearest legal place, and is kept
# there only where it serves the reach.
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$master getType]]
}

set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set core  [$block getCoreArea]
set candidates [board [expr {[$core xMin] + $pitch / 2}] [expr {[$core yMin] + $pitch / 2}] \
                      [$core xMax] [$core yMax] $pitch]
lappend candidates {*}[dense_boards $start_cells]

set sites {}
set moved_sites {}
foreach site [lsort -unique $candidates] {
  if {[on_rows {*}$site]} {
    lappend sites $site
  } else {
    lappend moved_sites [legal_place {*}$site]
  }
}
set sites       [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
set moved_sites [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $moved_sites]]]
puts "spares: [llength $sites] sites on the rows, [llength $moved_sites] moved off keep-outs"

# ----------------------------------------------------------------------------
# Board clusters
# ----------------------------------------------------------------------------

set register_cell $::env(SPARE_REGISTER)

# Inputs tied high: the register's reset, which is active low. Every other
# input is tied low, the register's clock too, so that no clock tree ever
# reaches a spare.
set high_pins $::env(SPARE_HIGH_PINS)

# No wire stands yet, so no pin of a new cell is blocked.
set blocked_cost 0

set spares {}
set ties {}
set tie_nets {}
set registers {}
set cluster_table {}
set members [cluster_members]

# Each cluster is packed into the open rows around its site, the widest
# cell nearest the site, so its two registers stand closest to it.
set board_left 0
foreach site $sites {
  set found [find_places row_runs {*}$site $pitch]
  if {$found eq {}} {
    incr board_left
    continue
  }
  add_cluster {*}$site {*}$found
  take_places [lindex $found 1]
}
set board_clusters [llength $cluster_table]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# A placed cell has its centre on the middle line of a row, so every row is
# sampled there, every 20 sites and at its ends. A sample within the reach
# less half that step keeps the whole row between samples within the reach.
set step  [expr {20 * $site_width}]
set reach [expr {$::env(SPARE_REACH) * $dbu - $step / 2}]
set points {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x < $x1} {incr x $step} {
    lappend points [list $x $y]
  }
  lappend points [list $x1 $y]
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]

proc beyond {points centres} {
  set bins [binned $centres]
  lmap point $points {
    if {[nearest $bins {*}$point] <= $::reach} continue
    set point
  }
}

set uncovered [beyond $points [lmap inst $registers { centre $inst }]]
puts "spares: [llength $uncovered] of [llength $points] row samples beyond the reach of the board clusters"

# A new cluster at a place that its registers must reach from the point
# given, where room allows
proc reach_cluster {x y point} {
  set found [find_places row_runs $x $y $::pitch]
  if {$found eq {}} {
    return {}
  }
  set centres [register_centres [lindex $found 1]]
  if {[beyond [list $point] $centres] ne {}} {
    return {}
  }
  add_cluster $x $y {*}$found
  take_places [lindex $found 1]
  return $centres
}

# Samples within a distance of a point
proc within {points x y distance} {
  lmap point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $distance} continue
    set point
  }
}

# Moved sites serve the reach where samples beyond it lie within the reach
# of the site. The site that serves most of them goes first, again and
# again, until none serves any.
set moved_clusters 0
while {[llength $moved_sites] > 0} {
  set best -1
  set best_count 0
  set index 0
  foreach site $moved_sites {
    set count [llength [within $uncovered {*}$site $reach]]
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} break
  set site [lindex $moved_sites $best]
  set moved_sites [lreplace $moved_sites $best $best]
  set centres [reach_cluster {*}$site [lindex [within $uncovered {*}$site $reach] 0]]
  if {$centres eq {}} continue
  set uncovered [beyond $uncovered $centres]
  incr moved_clusters
}

# Then each sample still beyond the reach, in row order, gets a cluster at
# the legal place nearest the centre of the samples beyond the reach
# within a pitch of it, or else at its own place.
set reach_clusters 0
set unreached 0
while {[llength $uncovered] > 0} {
  set first [lindex $uncovered 0]
  lassign $first fx fy
  set near [within $uncovered $fx $fy $pitch]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / [llength $near]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / [llength $near]}]
  set centres {}
  foreach place [list [legal_place $cx $cy] [legal_place $fx $fy]] {
    set centres [reach_cluster {*}$place $first]
    if {$centres ne {}} break
  }
  if {$centres eq {}} {
    incr unreached
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  set uncovered [beyond $uncovered $centres]
  incr reach_clusters
}
puts "spares: [llength $cluster_table] clusters ($board_clusters on the board, $moved_clusters on moved sites,\
 $reach_clusters for reach, $board_left board sites without room), $unreached row samples out of reach"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The clusters stay where they stand: the placer flows round fixed cells,
# and no repair may size, buffer or remove a spare, a tie or a tie net.
set new_cells [concat $spares $ties]
foreach inst $new_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# The cells of the scan stage under a cluster move to the nearest free sites.
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set register_bins [binned [lmap inst $registers { centre $inst }]]
set farthest 0
foreach point $points {
  set farthest [expr {max($farthest, [nearest $register_bins {*}$point])}]
}

set standard_cells 0
dict for {name cell} $start_cells {
  if {[lindex $cell 3] ne "BLOCK"} {
    incr standard_cells
  }
}

set spare_area [cells_area $new_cells]

set summary [list \
  [format "%-36s %8d" "clusters" [llength $cluster_table]] \
  [format "%-36s %8d" "  on the board" $board_clusters] \
  [format "%-36s %8d" "  on moved sites" $moved_clusters] \
  [format "%-36s %8d" "  added for reach" $reach_clusters] \
  [format "%-36s %8d" "board sites without room" $board_left] \
  [format "%-36s %8d" "spare cells" [llength $spares]] \
  [format "%-36s %8d" "  registers" [llength $registers]] \
  [format "%-36s %8d" "tie cells" [llength $ties]] \
  [format "%-36s %8d" "tie nets" [llength $tie_nets]] \
  [format "%-36s %8d" "standard cells of the scan stage" $standard_cells] \
  [format "%-36s %8.2f %%" "spares over those cells" [expr {100.0 * [llength $spares] / $standard_cells}]] \
  [format "%-36s %8.1f um2" "area of spares and ties" $spare_area] \
  [format "%-36s %8d" "row samples" [llength $points]] \
  [format "%-36s %8.1f um" "farthest row sample from a register" [um $farthest]] \
  [format "%-36s %8d" "row samples out of reach" $unreached]]

set channel [open $reports/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
write_spare_list $reports/spares.txt

if {$unreached > 0} {
  error "spares: $unreached row samples lie beyond $::env(SPARE_REACH) um of every spare register"
}
save_stage spares

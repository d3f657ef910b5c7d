# ----------------------------------------------------------------------------
# spare_common.tcl : spare clusters, their boards, packing and ties
# ----------------------------------------------------------------------------

# These procedures read the stage's own variables as globals (block, dbu,
# pitch, keepouts, rows, members, register_cell, high_pins, tie_fanout,
# site_height, blocked_cost) and add_cluster fills its lists (spares, ties,
# tie_nets, registers, cluster_table), so a stage sets all of them first.

proc um {value} {
  expr {$value / double($::dbu)}
}

# Places in bins of the pitch, for searches near a point
proc bin_of {x y} {
  list [expr {int($x / $::pitch)}] [expr {int($y / $::pitch)}]
}

proc binned {items} {
  set bins {}
  foreach item $items {
    dict lappend bins [bin_of {*}[lrange $item 0 1]] $item
  }
  return $bins
}

# Nearest item of the bins within two bins of a point, and its Manhattan
# distance; beyond that the distance reads as infinite.
proc closest {bins x y} {
  lassign [bin_of $x $y] column line
  set best 1e30
  set found ""
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach item [dict get $bins $key] {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$distance < $best} {
          set best $distance
          set found $item
        }
      }
    }
  }
  list $best $found
}

proc nearest {bins x y} {
  lindex [closest $bins $x $y] 0
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A point on a row and clear of every keep-out
proc on_rows {x y} {
  foreach box $::keepouts {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  foreach box $::rows {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

# A checkerboard of sites at the pitch: every point of the plane then lies
# within one pitch (Manhattan) of a site.
proc board {x0 y0 x1 y1 pitch} {
  set sites {}
  set columns [expr {int(($x1 - $x0) / $pitch) + 1}]
  set lines   [expr {int(($y1 - $y0) / $pitch) + 1}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column [expr {$line % 2}]} {$column < $columns} {incr column 2} {
      lappend sites [list [expr {round($x0 + $column * $pitch)}] [expr {round($y0 + $line * $pitch)}]]
    }
  }
  return $sites
}

# Sites of the finer boards of the units named dense, each over the middle
# 90% of the unit's cells. Cells are {name {cell x y ...}}, at their
# lower-left corners.
proc dense_boards {cells} {
  set sites {}
  foreach pattern $::env(SPARE_DENSE_UNITS) {
    set xs {}
    set ys {}
    dict for {name cell} $cells {
      if {[string match $pattern $name]} {
        lappend xs [lindex $cell 1]
        lappend ys [lindex $cell 2]
      }
    }
    if {[llength $xs] == 0} {
      error "spares: no cell matches the dense unit $pattern"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low  [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    puts [format "spares: dense unit %s from %.1f %.1f to %.1f %.1f um" $pattern \
      [um [lindex $xs $low]] [um [lindex $ys $low]] [um [lindex $xs $high]] [um [lindex $ys $high]]]
    lappend sites {*}[board [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] \
                            [expr {$::env(SPARE_DENSE_PITCH) * $::dbu}]]
  }
  return $sites
}

# Cells of one cluster as {cell suffix}, in the order of the mix; the
# suffix holds the cell's name without the kit's prefix and its index.
proc cluster_members {} {
  set cells {}
  foreach {cell count} $::env(SPARE_MIX) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $cell
    }
  }
  set members {}
  set index 0
  foreach cell $cells {
    lappend members [list $cell [string map {sg13g2_ ""} $cell]_$index]
    incr index
  }
  return $members
}

proc spare_cell {name cell x y orient} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The best place of a cell in the runs, as {run x}: nearest the point,
# with each pin that blocked_pins finds blocked counted as a set distance
# where blocked_cost is above 0; or none. A register's place sets the reach
# of its cluster, so distance alone places it.
proc best_place {runs cell x y} {
  set width [[master $cell] getWidth]
  set cost  [expr {$cell eq $::register_cell ? 0 : $::blocked_cost}]
  set step  [[[lindex [$::block getRows] 0] getSite] getWidth]
  set best {}
  set best_score 1e30
  set index 0
  foreach run $runs {
    lassign $run x0 x1 ry
    for {set px $x0} {$px + $width <= $x1} {incr px $step} {
      set score [expr {abs($px + $width / 2 - $x) + abs($ry - $y)}]
      if {$cost > 0} {
        set score [expr {$score + [blocked_pins $cell $px $ry] * $cost}]
      }
      if {$score < $best_score} {
        set best [list $index $px]
        set best_score $score
      }
    }
    incr index
  }
  return $best
}

# A cell placed at x in a run splits it into what is left on either side.
proc take_run {runs index px width} {
  lassign [lindex $runs $index] x0 x1 ry orient
  set left  [list $x0 $px $ry $orient]
  set right [list [expr {$px + $width}] $x1 $ry $orient]
  set pieces {}
  foreach piece [list $left $right] {
    if {[lindex $piece 1] > [lindex $piece 0]} {
      lappend pieces $piece
    }
  }
  lreplace $runs $index $index {*}$pieces
}

# Places {cell suffix x y orient} of the spare cells, widest first, and the
# runs left over; or none
proc pack {runs x y} {
  set places {}
  foreach member [lsort -command {apply {{a b} {
      expr {[[master [lindex $b 0]] getWidth] - [[master [lindex $a 0]] getWidth]}}}} $::members] {
    set cell [lindex $member 0]
    set best [best_place $runs $cell $x $y]
    if {$best eq {}} {
      return {}
    }
    lassign $best index px
    lassign [lindex $runs $index] x0 x1 ry orient
    lappend places [list {*}$member $px $ry $orient]
    set runs [take_run $runs $index $px [[master $cell] getWidth]]
  }
  return [list $places $runs]
}

# Tie places {cell suffix x y orient pins}, with the spare pins {suffix pin}
# that each ties. The inputs of each level go in groups of the fan-out
# limit, each grown from the lowest free pin by its nearest neighbours, and
# each group's tie stands in the free run nearest the group's centre, so
# that the tie nets stay short.
proc place_ties {places runs} {
  set pins {lo {} hi {}}
  foreach place $places {
    lassign $place cell suffix px py
    set master [master $cell]
    set cx [expr {$px + [$master getWidth] / 2}]
    set cy [expr {$py + [$master getHeight] / 2}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set kind [expr {[$mterm getName] in $::high_pins ? "hi" : "lo"}]
      dict lappend pins $kind [list $cx $cy $suffix [$mterm getName]]
    }
  }
  set ties {}
  foreach {kind cell} [list lo $::env(SPARE_TIE_LOW) hi $::env(SPARE_TIE_HIGH)] {
    set free [lsort -integer -index 1 [lsort -integer -index 0 [dict get $pins $kind]]]
    set width [[master $cell] getWidth]
    set index 0
    while {[llength $free] > 0} {
      lassign [lindex $free 0] sx sy
      set free [lsort -integer -index 4 [lmap pin $free {
        list {*}$pin [expr {abs([lindex $pin 0] - $sx) + abs([lindex $pin 1] - $sy)}]
      }]]
      set group [lmap pin [lrange $free 0 [expr {$::tie_fanout - 1}]] { lrange $pin 0 3 }]
      set free  [lmap pin [lrange $free $::tie_fanout end] { lrange $pin 0 3 }]
      set gx [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group]}]
      set gy [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
      set best [best_place $runs $cell $gx $gy]
      if {$best eq {}} {
        return {}
      }
      lassign $best run px
      lassign [lindex $runs $run] x0 x1 ry orient
      lappend ties [list $cell tie${kind}_$index $px $ry $orient [lmap pin $group { lrange $pin 2 3 }]]
      set runs [take_run $runs $run $px $width]
      incr index
    }
  }
  return $ties
}

# Places of a cluster around a point, as {held places}, or nothing within
# the limit. runs_of is a command that takes a window {x0 y0 x1 y1} and
# gives what it holds and its free runs {x0 x1 y orient}. The window starts
# 80 um wide and 9 rows high and grows by half until the cells and ties
# fit. A square window serves a cell that needs a register within its
# reach.
proc find_places {runs_of x y limit {square 0}} {
  set half_width  [expr {40 * $::dbu}]
  set half_height [expr {$square ? $half_width : round(4.5 * $::site_height)}]
  while {$half_width <= $limit} {
    set window [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                     [expr {$x + $half_width}] [expr {$y + $half_height}]]
    lassign [{*}$runs_of $window] found runs
    set packed [pack $runs $x $y]
    if {$packed ne {}} {
      set ties [place_ties {*}$packed]
      if {$ties ne {}} {
        return [list $found [concat [lindex $packed 0] $ties]]
      }
    }
    set half_width  [expr {$half_width * 3 / 2}]
    set half_height [expr {$half_height * 3 / 2}]
  }
  return {}
}

proc register_centres {places} {
  set centres {}
  foreach place $places {
    lassign $place cell suffix px py
    if {$cell eq $::register_cell} {
      set master [master $cell]
      lappend centres [list [expr {$px + [$master getWidth] / 2}] [expr {$py + [$master getHeight] / 2}]]
    }
  }
  return $centres
}

# The cells of a cluster, named by its number, and its tie nets. Fill of
# the window (found, as {bin inst} pairs) that lies under a new cell is
# removed; a stage on open rows passes none.
proc add_cluster {x y found places} {
  set cluster [llength $::cluster_table]
  set taken {}
  set made {}
  foreach place $places {
    lassign $place cell suffix px py orient
    set inst [spare_cell spare_${cluster}_$suffix $cell $px $py $orient]
    dict set made $suffix $inst
    dict lappend taken $py [list $px [expr {$px + [[$inst getMaster] getWidth]}]]
  }
  foreach {key inst} $found {
    set box [$inst getBBox]
    if {![dict exists $taken [$box yMin]]} continue
    foreach span [dict get $taken [$box yMin]] {
      lassign $span low high
      if {[$box xMin] < $high && [$box xMax] > $low} {
        dict set ::fill_bins $key [lsearch -all -inline -not -exact [dict get $::fill_bins $key] $inst]
        odb::dbInst_destroy $inst
        incr ::fill_removed
        break
      }
    }
  }

  # Spares, and ties with the pins of their groups
  foreach place $places {
    lassign $place cell suffix px py orient group
    set inst [dict get $made $suffix]
    if {![string match tie* $suffix]} {
      lappend ::spares $inst
      if {$cell eq $::register_cell} {
        lappend ::registers $inst
      }
      continue
    }
    lappend ::ties $inst
    set net [odb::dbNet_create $::block spare_${cluster}_[string range $suffix 3 4][string range $suffix 6 end]]
    $net setSigType SIGNAL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $group {
      lassign $pin spare_suffix name
      [[dict get $made $spare_suffix] findITerm $name] connect $net
    }
    lappend ::tie_nets $net
  }
  lappend ::cluster_table [list $cluster $x $y]
}

# Spare and tie cells with their clusters and places, one a line
proc write_spare_list {path} {
  set channel [open $path w]
  foreach inst [concat $::spares $::ties] {
    set cluster [lindex [split [$inst getName] _] 1]
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $cluster [um $x] [um $y]]
  }
  close $channel
}

# Area of a list of cells in um2
proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# eco_trip.tcl : release 1.1 trip record on the routed layout
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_common.tcl

set start_dir $::env(ECO_START_DIR)
load_start $start_dir
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/eco/reports
file mkdir $reports
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set summary [start_report $start_dir]

# Every cell as it stands, fill aside
set fill_cells $::env(FILL_CELLS)
set start_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Fill goes, so that the new cells find room. Each fill cell that no new
# cell covers comes back under its own name after placement.
set start_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    lappend start_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The edit list names new cells and where each of their inputs comes from.
# Connections to existing nets wait until the new cells have a place, so
# that the nearest copy of a buffered signal can be chosen.
set new_cells   {}
set connections {}
set drives      {}
set clock_sinks {}
set scan_flops  {}
set removals    {}
set touched     {}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_cell {name cell} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  dict set ::new_cells $name $inst
}

proc eco_connect {name pin args} {
  lappend ::connections [list $name $pin $args]
}

proc eco_drive {name pin args} {
  lappend ::drives [list $name $pin $args]
}

proc eco_drive_port {port args} {
  lappend ::drives [list "" $port $args]
}

proc eco_clock {name pin args} {
  lappend ::clock_sinks [list $name $pin $args]
}

proc eco_scan {name} {
  lappend ::scan_flops $name
}

proc eco_remove {name} {
  lappend ::removals $name
}

source $::env(ECO_EDITS)
puts "eco: [dict size $new_cells] new cells, [llength $drives] changed endpoints,\
 [llength $clock_sinks] new clock sinks, [llength $removals] removed registers"

# Nets among the new cells
proc new_net {name {type SIGNAL}} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
  }
  touch $net
  return $net
}

foreach connection $connections {
  lassign $connection name pin source
  if {[lindex $source 0] eq "net"} {
    [[instance $name] findITerm $pin] connect [new_net [lindex $source 1]]
  }
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

proc port_point {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fixed points of each new cell: the existing cells and ports that it reads
# or drives. New cells between new cells take the mean of their neighbours.
# A signal that many new cells read, such as a reset or an enable, reaches
# them through buffers that are chosen later, so its driver is no point of
# theirs unless a cell has no other.
set readers {}
foreach connection $connections {
  lassign $connection name pin source
  if {[lindex $source 0] in {pin port} && ![dict exists $new_cells [lindex $source 1]]} {
    dict incr readers [lrange $source 0 2]
  }
}
set anchors {}
set weak_anchors {}
set neighbours {}
foreach connection $connections {
  lassign $connection name pin source
  set shared [expr {[dict exists $readers [lrange $source 0 2]] && [dict get $readers [lrange $source 0 2]] > $fanout_limit}]
  switch [lindex $source 0] {
    pin {
      set other [lindex $source 1]
      if {[dict exists $new_cells $other]} {
        dict lappend neighbours $name $other
        dict lappend neighbours $other $name
      } elseif {$shared} {
        dict lappend weak_anchors $name [centre [instance $other]]
      } else {
        dict lappend anchors $name [centre [instance $other]]
      }
    }
    port {
      if {$shared} {
        dict lappend weak_anchors $name [port_point [lindex $source 1]]
      } else {
        dict lappend anchors $name [port_point [lindex $source 1]]
      }
    }
    net {
      set net [$block findNet [lindex $source 1]]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] getName] ne $name} {
        dict lappend neighbours $name [[$driver getInst] getName]
        dict lappend neighbours [[$driver getInst] getName] $name
      }
    }
  }
}
foreach drive $drives {
  lassign $drive name pin source
  set point [expr {$name eq "" ? [port_point $pin] : [centre [instance $name]]}]
  lassign $source kind other
  if {$kind eq "net"} {
    set driver [[$block findNet $other] getFirstOutput]
    dict lappend anchors [[$driver getInst] getName] $point
  } elseif {$kind eq "pin" && [dict exists $new_cells $other]} {
    dict lappend anchors $other $point
  }
}

# A cell takes the mean of its points, or, where that falls inside an SRAM
# or its halo, the point nearest the mean. From inside an SRAM the
# legalizer moved cells by up to 357 um.
set macro_boxes [macro_keepouts]

# A point inside an SRAM or its halo goes to the nearest side of the halo.
proc clear_of_macros {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [list \
      [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  list $x $y
}

set places {}
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $new_cells {
    set points {}
    if {[dict exists $anchors $name]} {
      lappend points {*}[dict get $anchors $name]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {[dict exists $places $other]} {
          lappend points [dict get $places $other]
        }
      }
    }
    if {$points eq {} && [dict exists $weak_anchors $name]} {
      set points [dict get $weak_anchors $name]
    }
    if {$points eq {}} continue
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set best ""
    set best_distance 1e30
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    set mean [list [expr {round($mean_x)}] [expr {round($mean_y)}]]
    if {[clear_of_macros $mean] eq $mean} {
      dict set places $name $mean
    } else {
      dict set places $name [clear_of_macros $best]
    }
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $places $name]} {
    error "eco: no place found for $name"
  }
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Only the new cells move: every cell of the start is locked while the rows
# are legalized, and gets its own status back after.
proc lock_cells {} {
  set ::held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      dict set ::held [$inst getName] [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {} {
  dict for {name item} $::held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

proc legalize {} {
  lock_cells
  detailed_placement
  unlock_cells
}

# The new cells are legal before they choose taps, clock leaves and chain
# places, which all go by distance.
global_connect
legalize
set largest_move 0
set largest_mover none
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  lassign [$inst getLocation] lx ly
  set move [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
  if {$move > $largest_move} {
    set largest_move $move
    set largest_mover $name
  }
}
puts [format "eco: largest move in legalization %.1f um (%s)" $largest_move $largest_mover]

# ----------------------------------------------------------------------------
# Connections to existing nets
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Of a signal and the buffers that repeat it, the net nearest to a point
# that has room under the fan-out limit; the root net itself if none has.
proc tap {root x y {skip_root 0}} {
  set best ""
  set best_distance 1e30
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL" && [$out getSigType] ne "CLOCK"} {
          lappend nets $out
        }
      }
    }
    if {$skip_root && $net eq $root && [llength $nets] > 1} continue
    if {[load_count $net] >= $::fanout_limit} continue
    set driver [$net getFirstOutput]
    lassign [expr {$driver eq "NULL" ? [port_point [[lindex [$net getBTerms] 0] getName]] : [centre [$driver getInst]]}] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  expr {$best eq "" ? $root : $best}
}

set tie_count 0
proc source_net {source x y} {
  lassign $source kind what pin
  switch $kind {
    net {
      return [new_net $what]
    }
    pin {
      set iterm [[instance $what] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "[regsub -all {[^A-Za-z0-9_]} $what _]_[string tolower $pin]"]
        $iterm connect $net
      }
      if {[dict exists $::new_cells $what]} {
        return $net
      }
      set net [tap $net $x $y]
      touch $net
      return $net
    }
    port {
      set net [tap [[$::block findBTerm $what] getNet] $x $y 1]
      touch $net
      return $net
    }
    tie {
      set cell [expr {$what ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set name eco_tie_[incr ::tie_count]
      set tie [odb::dbInst_create $::block [master $cell] $name]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict set ::new_cells $name $tie
      set net [new_net ${name}_net]
      [$tie findITerm [expr {$what ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "eco: unknown source $source"
}

foreach connection $connections {
  lassign $connection name pin source
  if {[lindex $source 0] eq "net"} continue
  set inst [instance $name]
  [$inst findITerm $pin] connect [source_net $source {*}[centre $inst]]
}

# A changed endpoint takes its new signal ahead of the hold buffers that
# serve it alone, so they keep padding it.
set swept_from {}
foreach drive $drives {
  lassign $drive name pin source
  if {$name eq ""} {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    lassign [port_point $pin] x y
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      $bterm disconnect
      touch $net
      lappend swept_from $net
      $bterm connect [source_net $source $x $y]
      continue
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set iterm [[instance $name] findITerm $pin]
    lassign [centre [instance $name]] x y
  }
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [load_count $net] != 1} break
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} break
    set iterm [[$driver getInst] findITerm A]
  }
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend swept_from $old
  $iterm connect [source_net $source {*}[centre [$iterm getInst]]]
}

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------

# A removed scan flop hands its place in the chain to the next one.
set removed_cells {}
foreach name $removals {
  set inst [instance $name]
  set chain_in [[$inst findITerm SCD] getNet]
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL"} {
    foreach iterm [$q getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SCD D A}} {
        $iterm disconnect
        $iterm connect $chain_in
        touch $chain_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
      lappend swept_from $net
    }
  }
  odb::dbInst_destroy $inst
  dict unset start_cells $name
  lappend removed_cells $name
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A gate whose output has no load goes, and so on back through its inputs.
# Antenna diodes on a dead net go with it.
set work $swept_from
while {[llength $work] > 0} {
  set net  [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[catch {$net getName}]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK" ||
        [$master getName] eq "sg13g2_slgcp_1"} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        touch $input
        lappend work $input
      }
    }
    lappend removed_cells [$inst getName]
    dict unset start_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach diode $diodes {
    lappend removed_cells [$diode getName]
    dict unset start_cells [$diode getName]
    odb::dbInst_destroy $diode
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] cells swept"

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [$master getType] ne "BLOCK" && ![is_buffer [$iterm getInst]]}
}

proc sink_kind {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "gate" : "register"}
}

# Nets below a clock root that drive registers or clock gates, through the
# tree's buffers, with the places of their drivers and the kinds of sinks
# that they drive. The tree clocks gates earlier than registers, so a new
# sink joins a leaf of its own kind.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set kinds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } elseif {[is_sink $iterm]} {
        lappend kinds [sink_kind [$iterm getInst]]
      }
    }
    set driver [$net getFirstOutput]
    if {$kinds ne {} && $driver ne "NULL"} {
      dict set leaves [$net getName] [list $net {*}[centre [$driver getInst]] [lsort -unique $kinds]]
    }
  }
  return $leaves
}

# Each new sink joins the nearest leaf of its own clock within the cluster
# diameter that has room under the fan-out limit. The sinks that none takes
# are grouped by place, as the tree's own leaves were, and each group gets
# a leaf buffer at its centre.
set reach [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set clock_buffers 0
set clock_nets {}
set new_sinks {}
set roots {}
foreach sink $clock_sinks {
  lassign $sink name pin source
  lassign $source kind what gate_pin
  if {$kind eq "port"} {
    set root [[$block findBTerm $what] getNet]
  } else {
    set iterm [[instance $what] findITerm $gate_pin]
    set root [$iterm getNet]
    if {$root eq "NULL"} {
      set root [new_net "[regsub -all {[^A-Za-z0-9_]} $what _]_[string tolower $gate_pin]" CLOCK]
      $iterm connect $root
    }
  }
  dict lappend roots [$root getName] [list $name $pin]
}

proc clock_buffer {master input x y} {
  set name eco_clock_buf_[incr ::clock_buffers]
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::new_cells $name $buffer
  [$buffer findITerm A] connect $input
  touch $input
  dict set ::clock_nets [$input getName] 1
  set net [new_net ${name}_out CLOCK]
  [$buffer findITerm X] connect $net
  return $net
}

proc join_clock {name pin net} {
  [[instance $name] findITerm $pin] connect $net
  touch $net
  dict set ::clock_nets [$net getName] 1
  lappend ::new_sinks [list $name $pin [$net getName]]
}

dict for {root_name sinks} $roots {
  set root [$block findNet $root_name]
  set leaves [clock_leaves $root]

  # A new clock gate gets a tree of its own: its sinks in groups of the
  # fan-out limit by place, each behind a buffer of the leaves' type.
  if {[dict size $leaves] == 0} {
    if {[llength $sinks] <= $fanout_limit} {
      foreach sink $sinks {
        join_clock {*}$sink $root
      }
      continue
    }
    set keyed [lmap sink $sinks { list {*}[centre [instance [lindex $sink 0]]] $sink }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    for {set first 0} {$first < [llength $keyed]} {incr first $fanout_limit} {
      set group [lrange $keyed $first [expr {$first + $fanout_limit - 1}]]
      set gx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
      set gy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set net [clock_buffer [master $::env(ECO_CLOCK_BUFFER)] $root $gx $gy]
      foreach item $group {
        join_clock {*}[lindex $item 2] $net
      }
    }
    continue
  }

  set unserved {}
  foreach sink $sinks {
    lassign $sink name pin
    lassign [centre [instance $name]] x y
    set kind [sink_kind [instance $name]]
    if {[lsearch -exact [concat {*}[lmap leaf [dict values $leaves] { lindex $leaf 3 }]] $kind] < 0} {
      set kind ""
    }
    set best ""
    set best_distance 1e30
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net lx ly kinds
      if {$kind ne "" && $kind ni $kinds} continue
      if {[load_count $net] >= $fanout_limit} continue
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance <= $reach && $distance < $best_distance} {
        set best $leaf_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend unserved [list $name $pin $x $y $kind]
    } else {
      join_clock $name $pin [lindex [dict get $leaves $best] 0]
    }
  }

  # A group starts from its westmost sink and takes the nearest others
  # within the diameter. Its buffer is fed from the input net of a leaf
  # buffer, one level above the leaves, so that the new leaf sees about
  # the tree's own delay. Of such nets with room, the one whose driver is
  # nearest wins. Where that driver lies beyond the diameter, a second
  # buffer beside it drives the long wire, which would else slow the edges
  # of the tree's own leaves on that net.
  set unserved [lsort -integer -index 2 $unserved]
  while {[llength $unserved] > 0} {
    lassign [lindex $unserved 0] first_name first_pin first_x first_y kind
    set others {}
    foreach item [lrange $unserved 1 end] {
      lassign $item name pin x y
      set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
      if {$distance <= $reach} {
        lappend others [list $distance $item]
      }
    }
    set group [list [lindex $unserved 0]]
    foreach other [lsort -real -index 0 $others] {
      if {[llength $group] >= $fanout_limit} break
      lappend group [lindex $other 1]
    }
    foreach item $group {
      set unserved [lsearch -all -inline -not -exact $unserved $item]
    }
    set gx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / [llength $group]}]

    set parent ""
    set parent_distance 1e30
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net lx ly kinds
      if {$kind ne "" && $kind ni $kinds} continue
      set leaf_buffer [[$net getFirstOutput] getInst]
      if {![is_buffer $leaf_buffer]} continue
      set input [[$leaf_buffer findITerm A] getNet]
      if {[load_count $input] >= $fanout_limit} continue
      set driver [$input getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [centre [$driver getInst]] px py
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$distance < $parent_distance} {
        set parent $input
        set parent_distance $distance
        set parent_point [list $px $py]
      }
    }
    if {$parent eq ""} {
      error "eco: no clock net with room for a leaf buffer near $first_name"
    }
    if {$parent_distance > $reach} {
      set parent [clock_buffer [master $::env(ECO_CLOCK_FEED_BUFFER)] $parent {*}$parent_point]
    }
    set net [clock_buffer [master $::env(ECO_CLOCK_BUFFER)] $parent $gx $gy]
    foreach item $group {
      join_clock {*}[lrange $item 0 1] $net
    }
  }
}
puts "eco: [llength $new_sinks] clock sinks connected, $clock_buffers clock buffers added"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain pins that a net reaches through buffers, delay cells and the
# inverter pairs of repair: scan inputs of flops, lockup latch inputs and
# the scan output gates
proc chain_stops {net} {
  set stops {}
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin  [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend nets [list [[output_iterm $inst] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $cell]} {
        lappend nets [list [[output_iterm $inst] getNet] [expr {!$inverted}]]
      } elseif {!$inverted && ($pin eq "SCD" ||
                ($cell eq $::env(SCAN_LOCKUP_CELL) && $pin eq "D") ||
                ([string match scan_out_gate_* [$inst getName]] && $pin eq "A"))} {
        lappend stops $iterm
      }
    }
  }
  return $stops
}

# Each chain from its scan input: flops in order, and the clock of each
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set stops [chain_stops $net]
      if {[llength $stops] != 1} {
        error "eco: chain $chain splits or stops after [llength $flops] flops"
      }
      set iterm [lindex $stops 0]
      set inst [$iterm getInst]
      if {[string match scan_out_gate_* [$inst getName]]} break
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      }
      set net [[output_iterm $inst] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# Each new flop goes in ahead of the nearest chain flop of the same clock,
# on a chain that stays within the balance of the longest.
set chains  [trace_chains]
set lengths [lmap flops $chains { llength $flops }]
set members {}
set chain 0
foreach flops $chains {
  foreach flop $flops {
    lappend members [list $flop $chain [clock_root [[$flop findITerm CLK] getNet]] {*}[centre $flop]]
  }
  incr chain
}

proc spread_after {lengths chain} {
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  set longest [tcl::mathfunc::max {*}$lengths]
  expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $scan_flops {
  set inst [instance $name]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach member $members {
    lassign $member flop chain flop_clock fx fy
    if {$flop_clock ne $clock} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance >= $best_distance} continue
    if {[spread_after $lengths $chain] > $::env(SCAN_BALANCE_PCT)} continue
    set best $member
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no chain takes $name"
  }
  lassign $best next chain
  set scan_in [$next findITerm SCD]
  set chain_net [$scan_in getNet]
  [$inst findITerm SCD] connect $chain_net
  touch $chain_net
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [new_net "[regsub -all {[^A-Za-z0-9_]} $name _]_q"]
    [$inst findITerm Q] connect $q
  }
  $scan_in disconnect
  $scan_in connect $q
  touch $q
  set enable [tap $scan_enable $x $y 1]
  [$inst findITerm SCE] connect $enable
  touch $enable
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  lappend members [list $inst $chain $clock $x $y]
}
puts "eco: [llength $scan_flops] flops stitched, chains of [tcl::mathfunc::min {*}$lengths]\
 to [tcl::mathfunc::max {*}$lengths] flops"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Tie cells and leaf clock buffers came after the first legalization.
global_connect
legalize

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# Synthesis leaves the buffering of wide nets and the sizing to layout, so
# the copied cones are repaired on placement estimates before routing. Only
# what the ECO made may change: every cell of the start and every net that
# the edits left alone is held while the repairs run, and released after.
proc hold_design {{nets 1}} {
  set ::held_cells [lmap inst [$::block getInsts] {
    expr {[dict exists $::start_cells [$inst getName]] ? [$inst getName] : [continue]}
  }]
  set ::held_nets {}
  if {$nets} {
    set ::held_nets [lmap net [$::block getNets] {
      expr {[dict exists $::touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK} ? [continue] : [$net getName]}
    }]
  }
  set_dont_touch [get_cells $::held_cells]
  if {$::held_nets ne {}} {
    set_dont_touch [get_nets $::held_nets]
  }
  lock_cells
}

proc release_design {} {
  unlock_cells
  unset_dont_touch [get_cells $::held_cells]
  if {$::held_nets ne {}} {
    unset_dont_touch [get_nets $::held_nets]
  }
}

# Repairs name their cells fanout*, rebuffer*, hold* and so on. Every cell
# that the ECO adds, but for the new registers, takes the ECO's prefix, so
# that one pattern lists them for the frozen-layout check.
proc name_new_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [dict exists $::start_cells $name] ||
        [dict exists $::new_cells $name] || [[$inst getMaster] getName] in $::fill_cells} continue
    set new_name eco_$name
    for {set copy 1} {[$::block findInst $new_name] ne "NULL"} {incr copy} {
      set new_name eco_${name}_$copy
    }
    if {![$inst rename $new_name]} {
      error "eco: $name cannot be renamed"
    }
  }
}

estimate_parasitics -placement
hold_design
repair_design -cap_margin $::env(DESIGN_REPAIR_MARGIN) -slew_margin $::env(DESIGN_REPAIR_MARGIN)
name_new_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
name_new_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
name_new_cells
detailed_placement
release_design
check_placement

# Nets of the new cells, the repairs' among them, are rerouted with the nets
# whose pins changed.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted {}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend rerouted $net
}

foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_changes

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set spef $build_dir/eco/$::env(DESIGN_NAME).spef
extract_for_timing $spef
lappend summary "after routing" {*}[slack_table]
set misses [eco_misses]

# What is left is repaired on extracted parasitics, first on the nets that
# the ECO made or changed. New sinks and leaf buffers load the clock nets
# that they join, so an old path can lose some hold slack at its capture.
# The old nets take hold buffers only where such a path falls below half
# the hold margin, since the start met sign-off with them as they are.
proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene $::scenes { worst_slack -min -scene $scene }]
}

if {[llength $misses] > 0} {
  lappend summary "misses at the ECO margins: [join $misses {, }]"
  hold_design
  source $::env(ECO_HOOK_TCL)
  name_new_cells
  release_design
  extract_for_timing $spef
  lappend summary "after repair of the ECO's nets" {*}[slack_table]

  set hold_floor [expr {$::env(ECO_HOLD_MARGIN) / 2.0}]
  if {[worst_hold] < $hold_floor} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
    set ::env(ECO_HOLD_MARGIN) $hold_floor
    hold_design 0
    source $::env(ECO_HOOK_TCL)
    name_new_cells
    release_design
    set ::env(ECO_HOLD_MARGIN) $hold_margin
    extract_for_timing $spef
    lappend summary [format "after repair of old nets to %.3f ns of hold" $hold_floor] {*}[slack_table]
  }
  set left [eco_misses]
  lappend summary "left at the ECO margins: [expr {$left eq {} ? {none} : [join $left {, }]}]"
}
worst_paths eco

# Fill cells that no new cell covers come back under their own names, and
# new fill takes the rest of the gaps.
set covered {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_kept 0
set fill_lost {}
foreach fill $start_fill {
  lassign $fill name master x y orient
  set width [[master $master] getWidth]
  set free 1
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend fill_lost $name
    continue
  }
  set inst [odb::dbInst_create $block [master $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_kept
}
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Clock nets of the ECO
# ----------------------------------------------------------------------------

# Every clock net that the ECO made or loaded is held to the fan-out limit,
# and the slew at each of its loads to the clock pin slew target at the
# typical corner. Slow and fast are reported beside it, where Liberty's own
# limit of 2.5 ns holds.
read_spef -name eco_typical $spef
define_scene func_typ -mode func -spef eco_typical \
  -liberty [lmap lib [dict get $corner_libs typ] { file rootname [file tail $lib] }]

proc pin_slew {pin scene} {
  sta::redirect_string_begin
  report_slews -scenes $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_low rise_high fall_low fall_high]} {
    error "eco: no slew at $pin in $scene"
  }
  expr {max($rise_high, $fall_high)}
}

set slew_scenes {func_slow func_typ func_fast}
set slew_target $::env(ECO_CLOCK_SLEW_TARGET)
set clock_lines {}
set clock_misses {}
foreach net_name [lsort -dictionary [dict keys $clock_nets]] {
  set net [$block findNet $net_name]
  set loads [load_count $net]
  set driver [[[$net getFirstOutput] getInst] getName]
  set worst [lrepeat [llength $slew_scenes] 0.0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set index 0
    foreach scene $slew_scenes {
      set slew [pin_slew $pin $scene]
      lset worst $index [expr {max([lindex $worst $index], $slew)}]
      incr index
    }
  }
  lappend clock_lines [format "  %-34s %-28s %2d %8.1f %8.1f %8.1f" $net_name [string map {\\ ""} $driver] $loads \
    {*}[lmap slew $worst { expr {$slew * 1000} }]]
  if {$loads > $fanout_limit} {
    lappend clock_misses "$net_name drives $loads loads"
  }
  if {[lindex $worst 1] > $slew_target} {
    lappend clock_misses [format "%s reaches %.1f ps at typical" $net_name [expr {[lindex $worst 1] * 1000}]]
  }
}
set clock_lines [linsert $clock_lines 0 [format "  %-34s %-28s %2s %8s %8s %8s" net driver \
  loads "slow ps" "typ ps" "fast ps"]]
set slew_violations [sta::max_slew_violation_count]
set fanout_violations [sta::max_fanout_violation_count]
if {$slew_violations > 0 || $fanout_violations > 0} {
  lappend clock_misses "$slew_violations slew and $fanout_violations fan-out violations in the design"
}

# ----------------------------------------------------------------------------
# Clock arrival of the new sinks
# ----------------------------------------------------------------------------

set skew_lines {}
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend skew_lines [format "%-5s %6d sinks  mean %.3f ns  from %.3f to %.3f ns" $clock [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set sink_lines {}
set sink_arrivals {}
foreach sink $new_sinks {
  lassign $sink name pin net
  set arrival [get_property [get_pins [string map {\\ ""} $name]/$pin] arrival_max_rise]
  lappend sink_arrivals $arrival
  lappend sink_lines [format "  %-60s %7.3f ns  on %s" [string map {\\ ""} $name]/$pin $arrival $net]
}
if {$sink_arrivals ne {}} {
  lappend skew_lines [format "new   %6d sinks  from %.3f to %.3f ns" [llength $sink_arrivals] \
    [tcl::mathfunc::min {*}$sink_arrivals] [tcl::mathfunc::max {*}$sink_arrivals]]
}
lappend skew_lines {*}$sink_lines

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/antenna.rpt
check_placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_wire_length -summary -detailed_route > $reports/layers_eco.txt

lassign [cell_changes $start_cells $fill_cells] added resized moved
set fill_now 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_now
  }
}

set chains [trace_chains]
file mkdir $build_dir/scan
set channel [open $build_dir/scan/chains.txt w]
set chain 0
foreach flops $chains {
  set first [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  set last  [clock_root [[[lindex $flops end] findITerm CLK] getNet]]
  puts $channel "chain $chain [llength $flops] $first $last"
  incr chain
}
close $channel
set lengths [lmap flops $chains { llength $flops }]

lappend summary "" \
  [format "%-28s %8d" "cells added" [llength $added]] \
  [format "%-28s %8d" "cells removed" [llength $removed_cells]] \
  [format "%-28s %8d" "cells resized" [llength $resized]] \
  [format "%-28s %8d" "cells moved" [llength $moved]] \
  [format "%-28s %8d" "nets rerouted" [llength $rerouted]] \
  [format "%-28s %8.1f um" "largest legalization move" $largest_move] \
  [format "%-28s %8d" "clock buffers added" $clock_buffers] \
  [format "%-28s %8d" "fill cells at the start" [llength $start_fill]] \
  [format "%-28s %8d" "fill cells kept" $fill_kept] \
  [format "%-28s %8d" "fill cells at the end" $fill_now] \
  [format "%-28s %8s" "chain lengths" "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"] \
  "" "signal wire by layer, start and end" {*}[layer_lines] \
  "" "clock arrival at the slow corner" {*}$skew_lines \
  "" [format "clock nets of the ECO, worst slew at their loads (typical target %.0f ps)" [expr {$slew_target * 1000}]] \
  {*}$clock_lines \
  "" "clock net misses: [expr {$clock_misses eq {} ? {none} : [join $clock_misses {; }]}]"

write_summary $summary

write_lists [list added.txt $added removed.txt $removed_cells resized.txt $resized moved.txt $moved \
                 fill_removed.txt $fill_lost]

# A clock net over its limits stops the stage before the database is saved.
if {[llength $clock_misses] > 0} {
  error "eco: clock nets over their limits: [join $clock_misses {; }]"
}
report_stage eco
save_stage eco

# ----------------------------------------------------------------------------
# scan.tcl : scan flops, chains stitched by location, scan_en tree
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_inst {cell name x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Each flop takes its scan twin under the same name. The twin has the pins
# of the plain flop and two more, SCD and SCE.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $twins $cell]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [master [dict get $twins $cell]] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
global_connect

# A first global placement gives the places by which the chains are stitched.
global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lappend flops [list $inst $clock {*}[centre $inst]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Flops are ordered along horizontal strips, west to east and back, and the
# order is cut into chains whose lengths differ by one flop at most.
set strip [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set keyed [lmap flop $flops {
  lassign $flop inst clock x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  list $row $along $flop
}]
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

set count  $::env(SCAN_CHAINS)
set total  [llength $ordered]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * $total / $count}]
  set last  [expr {($chain + 1) * $total / $count - 1}]
  set members [lrange $ordered $first $last]

  # Core-clock flops first, so that a chain changes clock once at most.
  set core   [lsearch -all -inline -index 1 $members clk]
  set others [lsearch -all -inline -index 1 -not $members clk]
  set members [concat $core $others]

  # No chain ends at a synchronizer's first stage: such a last flop trades
  # places with the nearest earlier flop of its clock that is none.
  set pattern $::env(SCAN_SYNC_FIRST)
  set end [expr {[llength $members] - 1}]
  if {[string match $pattern [plain_name [lindex $members $end 0]]]} {
    for {set at [expr {$end - 1}]} {$at >= 0} {incr at -1} {
      set flop [lindex $members $at]
      if {[lindex $flop 1] eq [lindex $members $end 1] &&
          ![string match $pattern [plain_name [lindex $flop 0]]]} {
        set members [lreplace $members $at $at [lindex $members $end]]
        set members [lreplace $members $end $end $flop]
        break
      }
    }
  }
  lappend chains $members
}

# A chain whose flops of the last clock are all synchronizer first stages
# trades its last flop for the last flop of another chain of that clock,
# one whose flop before it is of that clock and no first stage either. The
# first stage goes to the start of that clock's flops in the other chain,
# so both chains keep their lengths and change clock once at most.
proc first_stage {flop} {
  string match $::env(SCAN_SYNC_FIRST) [plain_name [lindex $flop 0]]
}

for {set chain 0} {$chain < $count} {incr chain} {
  set last [lindex $chains $chain end]
  if {![first_stage $last]} continue
  set clock [lindex $last 1]
  for {set other 0} {$other < $count} {incr other} {
    set donor [lindex $chains $other]
    set candidate [lindex $donor end]
    set before [lindex $donor end-1]
    if {$other == $chain || [lindex $candidate 1] ne $clock || [lindex $before 1] ne $clock ||
        [first_stage $candidate] || [first_stage $before]} continue
    set start [lsearch -index 1 -exact $donor $clock]
    lset chains $chain end $candidate
    lset chains $other [linsert [lrange $donor 0 end-1] $start $last]
    break
  }
}

# The output net of a flop, made if nothing reads it yet
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs were tied low in the RTL: their old drivers go.
proc free_port {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      odb::dbNet_destroy $net
      set net "NULL"
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst getFirstInput]
        if {$input ne "NULL"} {
          set net [$input getNet]
        }
        odb::dbInst_destroy $inst
      }
    }
  }
  return $bterm
}

set scan_enable [[$block findBTerm scan_en] getNet]
file mkdir $build_dir/scan
set report [open $build_dir/scan/chains.txt w]
set lockups 0

for {set chain 0} {$chain < $count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set source $scan_in
  set source_clock [lindex $members 0 1]
  set source_clock_net ""
  foreach flop $members {
    lassign $flop inst clock x y

    # A lockup latch, open while the launching clock is low, where the chain
    # passes from one clock to the other.
    if {$clock ne $source_clock && $source_clock_net ne ""} {
      set name  scan_lockup_$lockups
      set latch [new_inst $::env(SCAN_LOCKUP_CELL) $name $x $y]
      set tie   [new_inst sg13g2_tiehi ${name}_tie $x $y]
      set tie_net [new_net ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect $source_clock_net
      set source [new_net ${name}_q]
      [$latch findITerm Q] connect $source
      incr lockups
    }

    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_enable
    set source [q_net $inst]
    set source_clock $clock
    set source_clock_net [[$inst findITerm CLK] getNet]
  }

  # The scan output is held low outside shift.
  set bterm [free_port "scan_out\[$chain\]"]
  lassign [centre $inst] x y
  set gate [new_inst $::env(SCAN_OUTPUT_GATE) scan_out_gate_$chain $x $y]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_enable
  set out [new_net scan_out_$chain]
  [$gate findITerm X] connect $out
  $bterm connect $out

  puts $report "chain $chain [llength $members] [lindex $members 0 1] [lindex $members end 1]"
}
close $report
puts "scan: $count chains of $total flops, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The loads of scan_en are halved across the longer side of their box until
# each group fits the fan-out limit, and each group gets a buffer at its
# centre, level by level up to a root beside the port. Case analysis holds
# scan_en in both modes, so the repairs never see the slew of these nets,
# while sign-off measures it as if scan_en switched (run 9: 2.70 ns against
# 2.51 ns on a net of a whole-die strip group). A group that spans far
# therefore gets a strong buffer.
proc split_groups {points} {
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set count  [llength $points]
  if {$count <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set half   [expr {($groups / 2) * $fanout}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
         [split_groups [lrange $sorted $half end]]
}

proc load_point {iterm} {
  lassign [centre [$iterm getInst]] x y
  list $x $y $iterm
}

proc tree_buffer {name group x y} {
  set xs [lmap point $group { lindex $point 0 }]
  set ys [lmap point $group { lindex $point 1 }]
  set span [expr {([tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs]
                 + [tcl::mathfunc::max $y {*}$ys] - [tcl::mathfunc::min $y {*}$ys])
                / double([$::block getDbUnitsPerMicron])}]
  set cell $::env(SCAN_ENABLE_BUFFER)
  if {$span > $::env(SCAN_ENABLE_STRONG_SPAN)} {
    set cell $::env(SCAN_ENABLE_STRONG_BUFFER)
  }
  set buffer [new_inst $cell $name $x $y]
  set net [new_net ${name}_out]
  [$buffer findITerm X] connect $net
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  set input [$buffer findITerm A]
  $input connect $::scan_enable
  return $input
}

set loads [lmap iterm [$scan_enable getITerms] { load_point $iterm }]
set level 0
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
  set inputs {}
  foreach group [split_groups $loads] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    lappend inputs [load_point [tree_buffer scan_en_buf_${level}_[llength $inputs] $group $x $y]]
  }
  set loads $inputs
  incr level
}

# The root stands beside the port, so the port's own buffer drives a short
# wire.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
tree_buffer scan_en_root $loads [$port_box xMax] [$port_box yMin]
incr level
puts "scan: scan_en tree of $level levels"

global_connect
detailed_placement

save_stage scan

# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement and design repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage $::env(PLACE_START)
load_timing func
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

# Every flop of the kit has a reset pin, so a flop without a reset has its
# RESET_B tied high. Synthesis gives one tie for the whole die. Its loads
# are taken in bands of rows, west to east, and each run of up to
# TIE_FANOUT loads within TIE_SPAN gets a tie of its own at its centre.
# Ties under dont_touch, those of the spare clusters, keep their loads.
proc share_ties {master_name pin_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set band   [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set span   [expr {round($::env(TIE_SPAN) * $dbu)}]

  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend sinks $iterm
      }
    }
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {$y / $band}] $x $y $iterm]
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }

  set groups {}
  set group  {}
  foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
    lassign $load row x
    lassign [lindex $group 0] first_row first_x
    if {[llength $group] == $::env(TIE_FANOUT) ||
        ($group ne {} && ($row != $first_row || $x - $first_x > $span))} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {$group ne {}} {
    lappend groups $group
  }

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load row x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set name  tie_${pin_name}_$index
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $pin_name] connect $net
    foreach load $group {
      [lindex $load 3] connect $net
    }
    incr index
  }
  puts "share_ties: $master_name serves [llength $loads] loads with $index ties"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The ties are shared out on the first placement's locations, before the
# placement's own repair would buffer their nets.
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# The chains were stitched on a first placement, which this one refines.
# Cells swell where routes crowd, at the pin edges of the SRAMs above all,
# and flow round the fixed spare clusters where the start has them.
global_placement -incremental -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own. Ports that case
# analysis holds in the functional mode, the scan outputs among them, are
# passed over by buffer_ports, so those get theirs by name.
buffer_ports -inputs -outputs
set held_nets {scan_en test_mode}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend held_nets scan_out_$chain
}
foreach net $held_nets {
  insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${net}_port_buffer -net_name ${net}_port
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en is held constant in both modes, yet its tree must keep the limits.
repair_design -case_ports -cap_margin $::env(DESIGN_REPAIR_MARGIN) \
  -slew_margin $::env(DESIGN_REPAIR_MARGIN)

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place

# ----------------------------------------------------------------------------
# cts.tcl : clock trees, early SRAM clocks, timing repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage place
load_timing {func shift}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the core clock net while its tree is built, and
# join it again at an early point below.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $sram} {
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# The kit's Liberty allows a slew of 2.5 ns, so a release that bounds its
# clock pin slew also bounds the load of each new tree cell, as a share of
# the cell's capacitance limit.
set tree_options {}
if {$::env(CTS_MAX_CAP_DERATE) ne ""} {
  lappend tree_options -sink_buffer_max_cap_derate $::env(CTS_MAX_CAP_DERATE)
}

# Clusters of the fan-out limit at the leaves, since the IHP Liberty allows
# no more on clock nets either.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own, fed from a net of the core
# tree that is the advance ahead of the mean arrival at the registers, that
# is reached through buffers alone (no clock gate), that has room under
# the fan-out limit and, where a release names them, that one of the tap
# cells drives. Of such nets the nearest wins. The SRAMs then read
# about the advance earlier, which their read paths need.
set mean    [mean_clock_arrival clk func_slow]
set advance $::env(SRAM_CLOCK_ADVANCE)
set dbu     [$block getDbUnitsPerMicron]
puts "cts: mean register arrival of clk [format %.3f $mean] ns"

# The port behind a clock net, through buffers only
proc buffered_from {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [buffered_from $net] ne "clk"} continue
  if {$::env(SRAM_CLOCK_TAP_CELLS) ne "" &&
      [[[$driver getInst] getMaster] getName] ni $::env(SRAM_CLOCK_TAP_CELLS)} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  lassign [$driver getAvgXY] found x y
  dict set taps [$net getName] [list $net $arrival $x $y [expr {[llength [$net getITerms]] - 1}]]
}

# A buffer and some wire lie between the tap and the SRAM, about 0.3 ns.
# Distance counts 0.5 ns a millimetre against a miss of the target.
set branch_delay 0.3
set tap_target [expr {$mean - $advance - $branch_delay}]
set index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e30
  dict for {name tap} $taps {
    lassign $tap net arrival x y loads
    if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $tap_target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  lassign [dict get $taps $best] net arrival x y loads
  dict set taps $best [list $net $arrival $x $y [expr {$loads + 1}]]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buf_$index]
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  puts "cts: [[$iterm getInst] getName] from $best, tap at [format %.3f $arrival] ns"
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Buffers at the gates
# ----------------------------------------------------------------------------

# A clock gate of the kit comes in one size, and its output is weak. Where
# a gate drives its branch through one buffer, that buffer moves beside the
# gate, so that the gate drives a short wire and the buffer the long one.
if {$::env(CTS_BUFFER_AT_GATE)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr moved
  }
  puts "cts: $moved buffers moved beside their clock gates"
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival once the tree stands.
foreach mode {func shift} {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold cells slow some edges at the SRAM inputs.
repair_design -cap_margin $::env(DESIGN_REPAIR_MARGIN) -slew_margin $::env(DESIGN_REPAIR_MARGIN)

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/cts/clock_skew.txt
set mean [mean_clock_arrival clk func_slow]
foreach iterm $sram_clocks {
  set name [[$iterm getInst] getName]/A_CLK
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts "cts: $name at [format %.3f $arrival] ns, [format %.3f [expr {$mean - $arrival}]] ns ahead of the registers"
}
report_stage cts
save_stage cts

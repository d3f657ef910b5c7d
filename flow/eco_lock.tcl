# ----------------------------------------------------------------------------
# eco_lock.tcl : release 1.2.1 lock on release 1.2's spare cells
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_common.tcl

set start_dir $::env(LOCK_START_DIR)
load_start $start_dir

set block   [ord::get_db_block]
set reports $build_dir/eco/reports
file mkdir $reports
set fill_cells $::env(FILL_CELLS)

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set summary [start_report $start_dir]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set lock_cells {}
set lock_moves {}

proc lock_cell {name pins} {
  lappend ::lock_cells [list $name $pins]
}

proc lock_move {name pin from to} {
  lappend ::lock_moves [list $name $pin $from $to]
}

source $::env(LOCK_PLAN)

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Changed nets are routed on the metals above the cells' own layer.
set_routing_layers -signal $::env(LOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
set lost {}
set new_nets {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
  }
  return $net
}

proc iterm_of {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "lock: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "lock: no pin $pin on $name"
  }
  return $iterm
}

# A spare pin leaves its tie, and the tie keeps its other loads. Spares,
# ties and tie nets were held from repair in release 1.2, and the hold is
# lifted only where a connection changes.
set tie_nets {}
foreach item $lock_cells {
  lassign $item name pins
  if {![string match spare_* $name]} {
    error "lock: $name is not a spare cell"
  }
  [$block findInst $name] setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [iterm_of $name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] ne $net_name} {
        dict set tie_nets [$old getName] $old
      }
      $old setDoNotTouch 0
      touch $old
      dict set lost [$old getName] 1
      $iterm disconnect
    }
    set net [net_named $net_name]
    $iterm connect $net
    touch $net
  }
}

foreach item $lock_moves {
  lassign $item name pin from to
  set iterm [iterm_of $name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "lock: $name/$pin is not on $from"
  }
  touch $old
  dict set lost [$old getName] 1
  $iterm disconnect
  set net [net_named $to]
  $iterm connect $net
  touch $net
}

# A tie whose every load is now in use keeps its net, with no load
set emptied {}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend emptied $name
  }
}
foreach item $lock_cells {
  [$block findInst [lindex $item 0]] setDoNotTouch 1
}
puts "lock: [llength $lock_cells] spare cells used, [llength $lock_moves] loads moved,\
 [llength $new_nets] new nets, [dict size $touched] nets changed, [dict size $tie_nets] of them tie nets,\
 [llength $emptied] tie nets left without a load"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A net that lost a pin is routed again whole. One that only gained pins
# keeps its wire, and the router adds the branches, which moves fewer of
# its neighbours.
dict for {name net} $touched {
  if {![dict exists $lost $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_changes
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The chain that the lock register joins is found from its scan output
# port, and its length in the start's chain list grows by one. From each
# register the chain runs to the next scan data pin through buffers,
# inverters, hold delay cells and lockup latches, and to its port through
# the gate on the scan output.
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set passed {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
          return [list port $chain]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list register $inst]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [regexp {^scan_(lockup|out_gate)_} [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend passed [$output getNet]
            }
          }
        }
      }
    }
    set nets $passed
  }
  return {}
}

proc chain_of {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    set found [next_in_chain [[$inst findITerm Q] getNet]]
    if {$found eq {}} {
      error "lock: the chain of [$inst getName] ends without a scan output"
    }
    lassign $found kind item
    if {$kind eq "port"} {
      return $item
    }
    set inst $item
  }
  error "lock: no scan output within 5000 registers"
}

set lock_register [$block findInst [lindex [lindex $lock_cells 0] 0]]
set lock_chain [chain_of $lock_register]
file mkdir $build_dir/scan
set channel [open $::env(LOCK_START_CHAINS)]
set chain_lines [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $build_dir/scan/chains.txt w]
foreach line $chain_lines {
  lassign $line word chain length
  if {$chain == $lock_chain} {
    set line [lreplace $line 2 2 [expr {$length + 1}]]
  }
  puts $channel $line
}
close $channel
puts "lock: [$lock_register getName] joins scan chain $lock_chain"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set spef $build_dir/eco/$::env(DESIGN_NAME).spef
extract_for_timing $spef
lappend summary "after the lock" {*}[slack_table]
worst_paths eco
set misses [slack_misses]
if {$antenna_nets != 0} {
  lappend misses "$antenna_nets nets over the antenna rule"
}
lappend misses {*}[electrical_misses]

# Paths through the lock's own nets
set lock_pins {}
foreach item $lock_cells {
  foreach {pin net_name} [lindex $item 1] {
    if {[string match lock_* $net_name]} {
      lappend lock_pins [lindex $item 0]/$pin
    }
  }
}
report_checks -through [get_pins $lock_pins] -path_delay max -group_path_count 3 -digits 3 \
  > $reports/lock_setup.txt
report_checks -through [get_pins $lock_pins] -path_delay min -group_path_count 3 -digits 3 \
  > $reports/lock_hold.txt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_wire_length -summary -detailed_route > $reports/layers_eco.txt

lassign [cell_changes $start_cells {}] added resized moved
set removed {}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  if {[llength $names] > 0} {
    lappend misses "[llength $names] cells $kind"
  }
}

set used_types {}
foreach item $lock_cells {
  set inst [$block findInst [lindex $item 0]]
  set cluster [lindex [split [$inst getName] _] 1]
  dict incr used_types "[[$inst getMaster] getName] cluster $cluster"
}

lappend summary "" \
  [format "%-32s %8d" "spare cells used" [llength $lock_cells]] \
  {*}[lmap {type count} $used_types { format "  %-30s %8d" $type $count }] \
  [format "%-32s %8d" "loads moved" [llength $lock_moves]] \
  [format "%-32s %8d" "new nets" [llength $new_nets]] \
  [format "%-32s %8d" "nets changed and rerouted" [dict size $touched]] \
  [format "%-32s %8d" "  tie nets among them" [dict size $tie_nets]] \
  [format "%-32s %8d" "tie nets left without a load" [llength $emptied]] \
  [format "%-32s %8d" "scan chain of the lock" $lock_chain] \
  {*}[change_lines $added $removed $resized $moved] \
  "" "signal wire by layer, start and end" {*}[layer_lines] \
  "" "misses: [expr {$misses eq {} ? {none} : [join $misses {; }]}]"

write_summary $summary

write_lists [list used.txt [lmap item $lock_cells { lindex $item 0 }] \
  rerouted.txt [dict keys $touched] added.txt $added removed.txt $removed]

if {[llength $misses] > 0} {
  error "lock: [join $misses {; }]"
}
report_stage eco
save_stage eco

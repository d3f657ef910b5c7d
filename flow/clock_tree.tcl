# ----------------------------------------------------------------------------
# clock_tree.tcl : clock tree cells, loads, insertion and hold buffers
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock_common.tcl

set corner $::env(CLOCK_CORNER)
set spef   $::env(CLOCK_SPEF)
load_final $corner $spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

# Each instance's total power in watts, from sign-off's power run of the
# workload, when a table is given
set power {}
set power_file ""
if {[info exists ::env(CLOCK_POWER)] && $::env(CLOCK_POWER) ne ""} {
  set power_file $::env(CLOCK_POWER)
  set channel [open $power_file r]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "clock_tree: $power_file does not start with the instance power header"
  }
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "clock_tree: $power_file line $number cannot be read"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  set power_total [tcl::mathop::+ {*}[dict values $power]]
}

proc instance_power {name} {
  if {![dict exists $::power $name]} {
    error "clock_tree: $name is not in $::power_file"
  }
  dict get $::power $name
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set registers [clock_registers]
set ports     [port_registers $registers]

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock trees of the final layout at $corner (func mode, sign-off parasitics)"
puts $report "layout      $build_dir/final/$::env(DESIGN_NAME)_final.def"
puts $report "parasitics  $spef"
if {$power_file ne ""} {
  puts $report "power       $power_file"
}
puts $report ""
puts $report "level: clock cells (buffers, inverters, clock gates) passed from the port"
puts $report "capacitance in pF, times in ns"

foreach clock {clk hclk} {
  set network [clock_network $clock]

  # Cells, gates and sinks by level
  set cells       {}
  set cell_types  {}
  set gates       {}
  set sinks       {}
  set sink_levels {}
  set sink_cap    0.0
  set input_cap   0.0
  set cell_power  0.0
  foreach load [dict get $network loads] {
    lassign $load kind level inst pin master
    set pin_cap [get_property [get_property [get_pins $inst/$pin] liberty_port] capacitance]
    if {$kind in {buffer inverter gate}} {
      dict incr cells [list $level $master]
      dict incr cell_types $master
      set input_cap [expr {$input_cap + $pin_cap}]
      if {$power_file ne ""} {
        set cell_power [expr {$cell_power + [instance_power [get_full_name [get_cells $inst]]]}]
      }
    }
    if {$kind eq "gate"} {
      dict incr gates $level
    }
    if {$kind ni {buffer inverter}} {
      dict incr sinks $kind
      dict incr sink_levels [list $level $kind]
      set sink_cap [expr {$sink_cap + $pin_cap}]
    }
  }

  # Wire of every net of the tree, the port's net included
  set wire_cap 0.0
  foreach item [dict get $network nets] {
    lassign $item level name
    set wire_cap [expr {$wire_cap + [get_property [get_nets $name] wire_capacitance]}]
  }

  puts $report ""
  puts $report "============================================================================"
  puts $report "Clock $clock"
  puts $report "============================================================================"

  puts $report ""
  puts $report "Clock cells by level"
  puts $report [format "%5s  %-18s %7s" level cell count]
  foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $cells]]] {
    lassign $key level master
    puts $report [format "%5d  %-18s %7d" $level $master [dict get $cells $key]]
  }

  puts $report ""
  puts $report "Clock cells by type"
  puts $report [format "%-18s %7s" cell count]
  foreach master [lsort [dict keys $cell_types]] {
    puts $report [format "%-18s %7d" $master [dict get $cell_types $master]]
  }
  puts $report [format "%-18s %7d" total [tcl::mathop::+ 0 {*}[dict values $cell_types]]]
  if {$power_file ne ""} {
    puts $report [format "power of the clock cells %.3f mW" [expr {$cell_power * 1e3}]]
  }

  puts $report ""
  puts $report "Clock gates by level"
  puts $report [format "%5s  %7s" level gates]
  foreach level [lsort -integer [dict keys $gates]] {
    puts $report [format "%5d  %7d" $level [dict get $gates $level]]
  }
  puts $report [format "%5s  %7d" total [tcl::mathop::+ 0 {*}[dict values $gates]]]

  # Sinks: register and latch clock pins, SRAM clock pins, clock gate
  # inputs, and any other cell that takes the clock
  set kinds {register latch sram gate other}
  puts $report ""
  puts $report "Sinks by level"
  puts $report [format "%5s  %9s %7s %7s %7s %7s" level registers latches srams gates other]
  set levels [lsort -integer -unique [lmap key [dict keys $sink_levels] { lindex $key 0 }]]
  foreach level $levels {
    set counts [lmap kind $kinds {
      expr {[dict exists $sink_levels [list $level $kind]] ? [dict get $sink_levels [list $level $kind]] : 0}
    }]
    puts $report [format "%5d  %9d %7d %7d %7d %7d" $level {*}$counts]
  }
  set totals [lmap kind $kinds { expr {[dict exists $sinks $kind] ? [dict get $sinks $kind] : 0} }]
  puts $report [format "%5s  %9d %7d %7d %7d %7d" total {*}$totals]

  puts $report ""
  puts $report "Capacitance"
  puts $report [format "%-26s %10.3f" "sink pins" $sink_cap]
  puts $report [format "%-26s %10.3f" "clock cell inputs" $input_cap]
  puts $report [format "%-26s %10.3f" "wire ([llength [dict get $network nets]] nets)" $wire_cap]
  puts $report [format "%-26s %10.3f" total [expr {$sink_cap + $input_cap + $wire_cap}]]

  # Insertion delay and skew as in the clock report
  set figures [register_arrivals $clock $registers $ports]
  puts $report ""
  puts $report "Insertion delay at the register clock pins, midway between early and late"
  puts $report [format "%-10s %7s %8s %8s %8s %8s %9s" registers count min mean max skew off_mean]
  lassign [dict get $figures all] count low mean high
  puts $report [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f %9s" all $count $low $mean $high [expr {$high - $low}] -]
  lassign [dict get $figures port] count low port_mean high
  puts $report [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f %9.3f" port $count $low $port_mean $high \
    [expr {$high - $low}] [dict get $figures off_mean]]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The layout stages' hold repairs name their cells hold*, and release 1.1's
# ECO renamed those of its own repair to eco_hold*.
set origins [dict create \
  hold     {^hold[0-9]+$} \
  eco_hold {^eco_hold[0-9]+(_[0-9]+)?$}]
set hold_cells {}
set hold_power {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {origin pattern} $origins {
    if {![regexp $pattern $name]} {
      continue
    }
    set key [list $origin [[$inst getMaster] getName]]
    dict incr hold_cells $key
    if {$power_file ne ""} {
      set watts [instance_power $name]
      if {[dict exists $hold_power $key]} {
        set watts [expr {$watts + [dict get $hold_power $key]}]
      }
      dict set hold_power $key $watts
    }
  }
}

puts $report ""
puts $report "============================================================================"
puts $report "Hold buffers"
puts $report "============================================================================"
puts $report ""
puts $report [format "%-10s %-22s %7s %10s" names cell count power_uW]
set hold_count 0
set hold_total 0.0
dict for {origin pattern} $origins {
  foreach key [lsort -index 1 [dict keys $hold_cells]] {
    if {[lindex $key 0] ne $origin} {
      continue
    }
    set count [dict get $hold_cells $key]
    incr hold_count $count
    set watts "-"
    if {$power_file ne ""} {
      set watts [format %.2f [expr {[dict get $hold_power $key] * 1e6}]]
      set hold_total [expr {$hold_total + [dict get $hold_power $key]}]
    }
    puts $report [format "%-10s %-22s %7d %10s" $origin* [lindex $key 1] $count $watts]
  }
}
set watts "-"
if {$power_file ne ""} {
  set watts [format %.2f [expr {$hold_total * 1e6}]]
}
puts $report [format "%-10s %-22s %7d %10s" total "" $hold_count $watts]
if {$power_file ne ""} {
  puts $report ""
  puts $report [format "power of every instance in the table %.3f mW" [expr {$power_total * 1e3}]]
}
close $report

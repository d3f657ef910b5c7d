# ----------------------------------------------------------------------------
# stage_power.tcl : workload activity of a stage database
# ----------------------------------------------------------------------------

source flow/setup.tcl

set stage $::env(POWER_STAGE)
set work  $build_dir/$stage/power
file mkdir $work

# Stages from the tree on propagate their clocks, and routed stages take
# their wires from the global routes.
set tree_built [expr {$stage in {cts route eco final}}]
set routed     [expr {$stage in {route eco final}}]
if {$stage ne "place" && !$tree_built} {
  error "stage_power: no placed design in stage $stage"
}

load_stage $stage
load_timing func $tree_built

if {$routed} {
  estimate_parasitics -global_routing -spef_file $work/parasitics.spef
} else {
  estimate_parasitics -placement -spef_file $work/parasitics.spef
}

# The simulation counts the trace's cycles at the constraints' period, so
# the trace itself must run the core clock at that period, as sign-off's
# workload does. The period is the median of its first rising edges.
proc trace_period {file scope port} {
  set frames  {}
  set id      ""
  set time    0
  set rises   {}
  set channel [open $file]
  while {[gets $channel line] >= 0 && [llength $rises] < 101} {
    set line [string trim $line]
    if {[regexp {^\$timescale\s+(\d+)\s*(\w+)} $line -> step unit]} {
      set seconds [expr {$step * [dict get {fs 1e-15 ps 1e-12 ns 1e-9} $unit]}]
    } elseif {[regexp {^\$scope \w+ (\S+) \$end} $line -> frame]} {
      lappend frames $frame
    } elseif {[string match {$upscope*} $line]} {
      set frames [lrange $frames 0 end-1]
    } elseif {[regexp {^\$var \w+ 1 (\S+) (\S+) \$end} $line -> code name]} {
      if {[join $frames .] eq $scope && $name eq $port} {
        set id $code
      }
    } elseif {[string index $line 0] eq "#"} {
      set time [string range $line 1 end]
    } elseif {$id ne "" && $line eq "1$id"} {
      lappend rises $time
    }
  }
  close $channel
  if {[llength $rises] < 3} {
    error "stage_power: no clock $port under $scope in $file"
  }
  set steps {}
  foreach earlier [lrange $rises 0 end-1] later [lrange $rises 1 end] {
    lappend steps [expr {$later - $earlier}]
  }
  set steps [lsort -integer $steps]
  expr {[lindex $steps [expr {[llength $steps] / 2}]] * $seconds * 1e9}
}

set traced [trace_period $::env(POWER_VCD) $::env(POWER_SCOPE) clk]
set period [get_property [get_clocks clk] period]
puts [format "stage_power: the trace clocks clk at %.3f ns, the constraints at %.3f ns" $traced $period]
if {abs($traced / $period - 1.0) > 0.01} {
  error "stage_power: the trace does not run the core clock at the constraints' period"
}

# Workload simulation from the port trace
source $::env(STAGE_POWER_HOOK_TCL)

lassign [get_property [get_ports clk] activity] density duty origin
if {$origin ne "simulated"} {
  error "stage_power: the core clock has no simulated activity ($origin)"
}

report_power -digits 4 > $work/report_power.txt

# Activity of every pin, for the report on sign-off's power engine
set channel [open $work/activity.txt w]
set simulated 0
set other     0
foreach pin [get_pins -hierarchical *] {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "simulated"} {
    puts $channel [list [get_full_name $pin] $density $duty]
    incr simulated
  } else {
    incr other
  }
}
close $channel
puts "stage_power: $simulated pins simulated, $other without activity"

write_verilog $work/$::env(DESIGN_NAME).v

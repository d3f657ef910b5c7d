# ----------------------------------------------------------------------------
# stage_power_report.tcl : workload power of a stage, by group and unit
# ----------------------------------------------------------------------------

source flow/setup.tcl

set stage   $::env(POWER_STAGE)
set name    $::env(DESIGN_NAME)
set work    $build_dir/$stage/power
set reports $build_dir/$stage/reports
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs typ] {
  read_liberty $lib
}
read_verilog $work/$name.v
link_design $name

# Port loads and drivers of the main mode. The clocks are ideal before the
# tree, so that the one unbuffered clock net of a placed design does not
# slow every clock pin.
set tree_built [expr {$stage in {cts route eco final}}]
set ::clock_tree_built $tree_built
read_sdc [dict get $mode_sdc func]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $work/parasitics.spef

# ----------------------------------------------------------------------------
# Activities
# ----------------------------------------------------------------------------

# Densities come in transitions per second.
set channel [open $work/activity.txt]
while {[gets $channel line] >= 0} {
  lassign $line pin_name density duty
  set activity([string map {\\ {}} $pin_name]) [list $density $duty]
}
close $channel

# ----------------------------------------------------------------------------
# Register activities of the RTL run
# ----------------------------------------------------------------------------

# The netlist simulation starts every register without reset at random and
# moves the SRAM outputs at random, so their duty comes out near one half,
# where sign-off's run starts from zeros and has the SRAM model. Every pin on
# the net of a register output or an SRAM output, and each register's D
# pin, therefore takes the RTL run's activity of the same workload.
proc read_saif {file scope} {
  set nets   [dict create]
  set frames {}
  set prefix "$scope."
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
      lappend frames $instance
    } elseif {$line eq "(NET"} {
      lappend frames ""
    } elseif {$line eq ")"} {
      set frames [lrange $frames 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+)(\w+)\)} $line -> step unit]} {
      set seconds [expr {$step * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$} $line -> net high toggles]} {
      set path [join [concat [lsearch -all -inline -not $frames ""] [list [string map {\\ {}} $net]]] .]
      if {[string match $prefix* $path]} {
        dict set nets [string range $path [string length $prefix] end] [list $toggles $high]
      }
    }
  }
  close $channel
  set activities [dict create]
  dict for {net counts} $nets {
    lassign $counts toggles high
    dict set activities $net [list [expr {$toggles / ($duration * $seconds)}] [expr {double($high) / $duration}]]
  }
  return $activities
}

proc annotate_net {pin values} {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    set ::activity([string map {\\ {}} [get_full_name $load]]) $values
  }
}

set rtl [read_saif $::env(POWER_SAIF) $::env(POWER_SCOPE)]

# A register is named after its RTL bit, with the cell type after a dollar
# sign. Synthesis keeps a register that resets to 1 as the complement of its
# bit, which its simulated duty shows, since reset sets it in both runs.
set registers [all_registers -edge_triggered -cells]
set matched   0
set inverted  0
foreach register $registers {
  set register_name [string map {\\ {}} [get_full_name $register]]
  set bit [lindex [split $register_name "\$"] 0]
  if {![dict exists $rtl $bit] || ![info exists activity($register_name/Q)]} {
    continue
  }
  lassign [dict get $rtl $bit] density duty
  set reset_density 0
  if {[info exists activity($register_name/RESET_B)]} {
    set reset_density [lindex $activity($register_name/RESET_B) 0]
  }
  set output_duty [lindex $activity($register_name/Q) 1]
  if {$reset_density > 0 && abs($output_duty - (1.0 - $duty)) < abs($output_duty - $duty)} {
    set duty [expr {1.0 - $duty}]
    incr inverted
  }
  foreach pin [get_pins -of_objects $register] {
    switch [get_property $pin lib_pin_name] {
      Q {
        annotate_net $pin [list $density $duty]
      }
      D {
        set activity($register_name/D) [list $density $duty]
      }
    }
  }
  incr matched
}
set register_share [expr {100.0 * $matched / max([llength $registers], 1)}]
puts [format "stage_power: %d of %d registers from the RTL run (%.1f%%), %d inverted" \
  $matched [llength $registers] $register_share $inverted]

# Spare registers have no RTL bit. A trace of another design matches few.
if {$register_share < 90.0} {
  error [format "stage_power: only %.1f%% of the registers match the RTL run" $register_share]
}

set outputs 0
foreach macro [get_cells -quiet -filter "ref_name == $sram" *] {
  set macro_name [string map {\\ {}} [get_full_name $macro]]
  foreach output [get_pins -of_objects $macro] {
    if {[get_property $output direction] ne "output"} {
      continue
    }
    set bit $macro_name.[get_property $output lib_pin_name]
    if {![dict exists $rtl $bit]} {
      error "stage_power: no RTL activity for $bit"
    }
    annotate_net $output [dict get $rtl $bit]
    incr outputs
  }
}
puts "stage_power: $outputs SRAM outputs from the RTL run"
if {$outputs == 0} {
  error "stage_power: no $sram in the netlist"
}

set_cmd_units -time ns

# Pins of one density and duty are set together.
set groups  [dict create]
set counted 0
set missed  {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr counted
  set pin_name [string map {\\ {}} [get_full_name $pin]]
  if {[info exists activity($pin_name)]} {
    dict lappend groups $activity($pin_name) $pin
  } else {
    lappend missed $pin_name
  }
}
dict for {values pins} $groups {
  lassign $values density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}

set channel [open $work/unannotated.txt w]
puts $channel [join $missed "\n"]
close $channel

# Sign-off's power check needs the activity of 95% of the pins.
set annotated [expr {$counted - [llength $missed]}]
set pin_share [expr {100.0 * $annotated / max($counted, 1)}]
puts [format "stage_power: %d of %d pins annotated (%.2f%%)" $annotated $counted $pin_share]
if {$pin_share < 95.0} {
  error [format "stage_power: only %.2f%% of the pins have a simulated activity" $pin_share]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Total, then sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total in watts
set scene  [sta::cmd_scene]
set design [sta::design_power $scene]
proc group_mw {design group column} {
  expr {1e3 * [lindex $design [expr {4 * $group + $column}]]}
}

# Units by instance name (first match wins) and SRAMs by cell
set units {
  "clock tree"            {^(clkbuf|clkload|\w*clock_buf)}
  "outer product"         {^u_history\.u_outer_product\.}
  "bank engines"          {^u_history\.}
  "operand store"         {^u_compute\.u_opstore\.}
  "lanes"                 {^u_compute\.g_lane\[\d+\]\.}
  "coefficient control"   {^u_compute\.(u_coef|u_pass_seq)\.}
  "margin unit"           {^u_compute\.u_margin\.}
  "control port"          {^u_control\.}
  "spare cells"           {^spare_}
}
set unit_power [dict create]
set unit_cells [dict create]
foreach unit [list {*}[dict keys $units] SRAMs "other cells"] {
  dict set unit_power $unit 0.0
  dict set unit_cells $unit 0
}
set table [open $work/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set inst_name [string map {\\ {}} [get_full_name $inst]]
  set cell      [get_property $inst ref_name]
  set power     [sta::instance_power $inst $scene]
  puts $table [join [list $inst_name $cell {*}$power] \t]
  set unit "other cells"
  if {$cell eq $sram} {
    set unit "SRAMs"
  } else {
    foreach {candidate pattern} $units {
      if {[regexp $pattern $inst_name]} {
        set unit $candidate
        break
      }
    }
  }
  dict incr unit_cells $unit
  dict set unit_power $unit [expr {[dict get $unit_power $unit] + [lindex $power 3]}]
}
close $table

set channel [open $reports/power.txt w]
puts $channel "Workload power of stage $stage, func mode, typical corner"
puts $channel ""
foreach {figure group column} {
    power_mw               0 3
    clock_power_mw         3 3
    sequential_power_mw    1 3
    combinational_power_mw 2 3
    macro_power_mw         4 3
    internal_power_mw      0 0
    switching_power_mw     0 1
    leakage_power_mw       0 2} {
  puts $channel [format "%-24s %9.3f" $figure [group_mw $design $group $column]]
}
puts $channel [format "%-24s %9.2f" annotated_pins_pct $pin_share]
puts $channel [format "%-24s %9.2f" rtl_registers_pct $register_share]
puts $channel ""
if {!$tree_built} {
  puts $channel "The clock tree is not built yet, so the clock group holds the clock gates alone."
  puts $channel ""
}
close $channel

report_power -digits 4 >> $reports/power.txt

set total [group_mw $design 0 3]
set channel [open $reports/power.txt a]
puts $channel ""
puts $channel [format "%-22s %7s %9s %7s" Unit Cells mW Share]
foreach unit [dict keys $unit_power] {
  set unit_mw [expr {1e3 * [dict get $unit_power $unit]}]
  puts $channel [format "%-22s %7d %9.3f %6.1f%%" $unit [dict get $unit_cells $unit] $unit_mw \
    [expr {100.0 * $unit_mw / $total}]]
}
close $channel

# ----------------------------------------------------------------------------
# clock_slew.tcl : clock network slew in every mode and corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock_common.tcl

set limit 0.150
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set limit $::env(CLOCK_SLEW_LIMIT)
}
set spefs {}
if {[info exists ::env(CLOCK_SLEW_SPEFS)]} {
  set spefs $::env(CLOCK_SLEW_SPEFS)
}
set corners {slow typ fast}
set modes   [dict keys $mode_sdc]
set shown   20

set lines    {}
set failures {}

proc note {line} {
  lappend ::lines $line
  puts $line
}

# Every step that fails is kept, and the verdict is written at the end.
proc finish {} {
  foreach failure $::failures {
    note "not met: $failure"
  }
  set verdict [expr {[llength $::failures] == 0 ? "PASS" : "FAIL"}]
  note "clock slew: $verdict"
  if {[info exists ::env(CLOCK_SLEW_REPORT)] && $::env(CLOCK_SLEW_REPORT) ne ""} {
    set channel [open $::env(CLOCK_SLEW_REPORT) w]
    puts $channel [join $::lines \n]
    close $channel
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![string is double -strict $limit] || $limit <= 0} {
  lappend failures "limit '$limit' is not a time in ns"
  finish
}
if {[llength $spefs] % 2 != 0} {
  lappend failures "CLOCK_SLEW_SPEFS is not a list of corners and files"
  finish
}

note [format "Clock network slew of the final layout against %.1f ps (greater of rise and fall, propagated clocks)" \
  [expr {$limit * 1e3}]]
note "layout  $build_dir/final/$::env(DESIGN_NAME)_final.def"

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_def $build_dir/final/$::env(DESIGN_NAME)_final.def
} message]} {
  lappend failures "layout not read: $message"
  finish
}

set read_corners {}
foreach corner $corners {
  if {![dict exists $spefs $corner]} {
    lappend failures "$corner: no SPEF given"
    continue
  }
  set spef [dict get $spefs $corner]
  note [format "%-6s  %s" $corner $spef]
  if {![file isfile $spef]} {
    lappend failures "$corner: SPEF $spef is missing"
    continue
  }
  if {[catch {read_spef -name $corner $spef} message]} {
    lappend failures "$corner: SPEF not read: $message"
    continue
  }
  lappend read_corners $corner
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

# The constraints are read before any scene exists, so that their port
# budgets skip the arrival search, which slews do not need.
set ::clock_tree_built 1
set read_modes {}
foreach mode $modes {
  if {[catch {read_sdc -mode $mode [dict get $mode_sdc $mode]} message]} {
    lappend failures "$mode: constraints not read: $message"
    continue
  }
  lappend read_modes $mode
}

set scenes {}
foreach mode $read_modes {
  foreach corner $read_corners {
    set names [lmap lib [dict get $corner_libs $corner] { file rootname [file tail $lib] }]
    if {[catch {define_scene ${mode}_$corner -mode $mode -liberty $names -spef $corner} message]} {
      lappend failures "$mode, $corner: no scene: $message"
      continue
    }
    lappend scenes [list $mode $corner]
  }
}
foreach mode $read_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------

# Inputs and outputs of the clock cells, and the sink pins
set pins {}
set nets {}
foreach clock {clk hclk} {
  if {[catch {clock_network $clock} network]} {
    lappend failures "$clock: $network"
    continue
  }
  set count   0
  set unnamed 0
  foreach item [concat [dict get $network loads] [dict get $network outputs]] {
    lassign $item kind level inst pin
    set timer_pin [get_pins -quiet $inst/$pin]
    if {$timer_pin eq ""} {
      incr unnamed
      continue
    }
    lappend pins [list $timer_pin $kind]
    incr count
  }
  if {$unnamed > 0} {
    lappend failures "$clock: $unnamed clock pins unknown to the timer"
  }
  if {$count == 0} {
    lappend failures "$clock: no clock pin found"
  }
  foreach item [dict get $network nets] {
    lappend nets [get_nets [lindex $item 1]]
  }
  note [format "%-6s  %d pins on %d nets" $clock $count [llength [dict get $network nets]]]
}
if {[llength $pins] == 0} {
  lappend failures "no clock pin found"
  finish
}

# A clock net without wire at a corner means that the SPEF missed it.
foreach corner $read_corners {
  set scene [lsearch -inline -index 1 $scenes $corner]
  if {$scene eq ""} {
    continue
  }
  set scene [get_scenes [join $scene _]]
  set bare 0
  foreach net $nets {
    with_output_to_variable text { report_net -scene $scene -digits 6 $net }
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text match wire] || $wire <= 0} {
      incr bare
    }
  }
  if {$bare > 0} {
    lappend failures "$corner: $bare clock nets without parasitics"
  }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

note ""
note [format "%-6s %-6s %7s %10s %6s" mode corner pins worst_ps over]
set worst_lists   {}
set worst_by_kind {}
set over_by_kind  {}
foreach mode $modes {
  foreach corner $corners {
    if {[list $mode $corner] ni $scenes} {
      lappend failures "$mode, $corner: not timed"
      note [format "%-6s %-6s %7s %10s %6s" $mode $corner - - -]
      continue
    }
    set scene [get_scenes ${mode}_$corner]
    set slews {}
    set untimed 0
    foreach item $pins {
      lassign $item pin kind
      if {[catch {with_output_to_variable text { report_slews -scenes $scene -digits 6 $pin }}]} {
        incr untimed
        continue
      }
      if {![regexp {\^ [0-9.eE+-]+:([0-9.eE+-]+) v [0-9.eE+-]+:([0-9.eE+-]+)} $text match rise fall]} {
        incr untimed
        continue
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew <= 0} {
        incr untimed
        continue
      }
      lappend slews [list $slew [get_full_name $pin] $kind]
    }
    if {$untimed > 0} {
      lappend failures "$mode, $corner: $untimed clock pins without a slew"
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach item $slews {
      if {[lindex $item 0] > $limit} {
        incr over
      }
    }
    if {$over > 0} {
      lappend failures "$mode, $corner: $over clock pins over [format %.1f [expr {$limit * 1e3}]] ps"
    }
    set worst [expr {[llength $slews] > 0 ? [format %.1f [expr {[lindex $slews 0 0] * 1e3}]] : "-"}]
    note [format "%-6s %-6s %7d %10s %6d" $mode $corner [llength $slews] $worst $over]
    dict set worst_lists "$mode, $corner" [lrange $slews 0 [expr {$shown - 1}]]

    # The first pin of each kind in the sorted list is its worst.
    set worst_kinds {}
    set over_kinds  {}
    foreach item $slews {
      lassign $item slew name kind
      if {![dict exists $worst_kinds $kind]} {
        dict set worst_kinds $kind [format %.1f [expr {$slew * 1e3}]]
        dict set over_kinds $kind 0
      }
      if {$slew > $limit} {
        dict incr over_kinds $kind
      }
    }
    dict set worst_by_kind "$mode $corner" $worst_kinds
    dict set over_by_kind  "$mode $corner" $over_kinds
  }
}

set kinds {buffer inverter gate register latch sram other}
foreach {title table} [list "Worst slew of each kind of clock pin, ps" $worst_by_kind \
                           "Pins of each kind over the limit" $over_by_kind] {
  note ""
  note $title
  note [format "%-6s %-6s %8s %8s %8s %8s %8s %8s %8s" mode corner {*}$kinds]
  dict for {scene values} $table {
    set row [lmap kind $kinds { expr {[dict exists $values $kind] ? [dict get $values $kind] : "-"} }]
    note [format "%-6s %-6s %8s %8s %8s %8s %8s %8s %8s" {*}$scene {*}$row]
  }
}

dict for {scene slews} $worst_lists {
  note ""
  note "Worst $shown clock pins, $scene"
  note [format "%8s  %-8s %s" slew_ps kind pin]
  foreach item $slews {
    lassign $item slew name kind
    note [format "%8.1f  %-8s %s" [expr {$slew * 1e3}] $kind $name]
  }
}
note ""
finish

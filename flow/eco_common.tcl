# ----------------------------------------------------------------------------
# eco_common.tcl : figures of the ECO stages on a routed layout
# ----------------------------------------------------------------------------

# The libraries, the start's database and its timing in both modes. The
# typical corner serves checks of single nets, and must be read before the
# first scene is defined.
proc load_start {start_dir} {
  foreach corner [list {*}$::env(CORNERS) typ] {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $start_dir/$::env(DESIGN_NAME).odb
  load_timing {func shift} 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM with its halo, as {x0 y0 x1 y1}
proc macro_keepouts {} {
  set halo [expr {round($::env(MACRO_PLACE_HALO) * [$::block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# The incremental global route closed, and the detailed route of what it
# left open
proc route_changes {} {
  global_route -end_incremental -congestion_report_file $::reports/congestion.rpt
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::reports/route_drc.rpt \
    -verbose 1
}

# The start's slack on its own extraction, its worst paths and its signal
# wire by layer, with the slack as the summary's first lines
proc start_report {start_dir} {
  read_spef $start_dir/$::env(DESIGN_NAME)_final.spef
  set lines [list "start" {*}[slack_table]]
  worst_paths start
  report_wire_length -summary -detailed_route > $::reports/layers_start.txt
  return $lines
}

# Worst setup and hold slack of each scene
proc slack_table {} {
  set lines {}
  foreach scene $::scenes {
    lappend lines [format "  %-12s setup %8.3f ns  hold %8.3f ns" \
      $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $lines
}

# Negative setup or hold slack in any scene
proc slack_misses {} {
  set misses {}
  foreach scene $::scenes {
    foreach {kind slack} [list setup [worst_slack -max -scene $scene] hold [worst_slack -min -scene $scene]] {
      if {$slack < 0} {
        lappend misses [format "%s %s %.3f ns" $kind $scene $slack]
      }
    }
  }
  return $misses
}

proc worst_paths {stage} {
  report_checks -path_delay max -group_path_count 1 -digits 3 > $::reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 1 -digits 3 > $::reports/${stage}_hold.txt
}

# Signal wire on each layer, before and after
proc layer_lengths {file} {
  set lengths {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)um} $line -> layer length]} {
      dict set lengths $layer $length
    }
  }
  close $channel
  return $lengths
}

proc layer_lines {} {
  set start [layer_lengths $::reports/layers_start.txt]
  set end   [layer_lengths $::reports/layers_eco.txt]
  set lines {}
  dict for {layer length} $end {
    set before [expr {[dict exists $start $layer] ? [dict get $start $layer] : 0.0}]
    lappend lines [format "  %-8s %12.1f um %12.1f um %+10.1f um" $layer $before $length [expr {$length - $before}]]
  }
  return $lines
}

# Cells added, resized and moved against the start's {name {master x y}},
# fill aside
proc cell_changes {start_cells fill_cells} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    if {![dict exists $start_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$master ne $start_master} {
      lappend resized $name
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      lappend moved $name
    }
  }
  list $added $resized $moved
}

# Lists of instance names, one file each
proc write_lists {lists} {
  foreach {file names} $lists {
    set channel [open $::reports/$file w]
    foreach name $names {
      puts $channel [string map {\\ ""} $name]
    }
    close $channel
  }
}

# Counts of cells added, removed, resized and moved, as summary lines
proc change_lines {added removed resized moved} {
  set lines {}
  foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    lappend lines [format "%-32s %8d" "cells $label" [llength $names]]
  }
  return $lines
}

# The stage's summary, to its report and the log
proc write_summary {summary} {
  set channel [open $::reports/eco.txt w]
  puts $channel [join $summary "\n"]
  close $channel
  puts [join $summary "\n"]
}

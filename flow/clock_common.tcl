# ----------------------------------------------------------------------------
# clock_common.tcl : clock network and arrivals of the final layout
# ----------------------------------------------------------------------------

# The final layout at one corner in the functional mode, with propagated
# clocks on sign-off's parasitics of that corner. The parasitics are read
# before the constraints, whose port budgets time the tree as they load.
proc load_final {corner spef} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_def $::build_dir/final/$::env(DESIGN_NAME)_final.def
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc [dict get $::mode_sdc func]
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of the rising edge at a clock pin, midway between its early
# and late times, so that the derates cancel as in the port budgets
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc arrival_stats {times} {
  set sorted [lsort -real $times]
  set mean   [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

# Registers of each clock by instance, as {clock pin}, without clock gates,
# latches and the SRAMs, which the timer counts among the registers
proc clock_registers {} {
  set registers {}
  foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[[[[ord::get_db_block] findInst $cell] getMaster] isBlock]} {
        continue
      }
      dict set registers $cell [list $clock $pin]
    }
  }
  return $registers
}

# Port registers: those that an input's paths end at or an output's paths
# start from. Ports held by case analysis reach none.
proc port_registers {registers} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in {clk hclk}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set cell [get_full_name $cell]
      if {[dict exists $registers $cell]} {
        dict set ports $cell 1
      }
    }
  }
  return $ports
}

# Arrival figures of one clock's registers: {count min mean max} of all of
# them and of its port registers, and the farthest port register from the
# mean of all
proc register_arrivals {clock registers ports} {
  set all  {}
  set port {}
  dict for {cell register} $registers {
    lassign $register owner pin
    if {$owner ne $clock} {
      continue
    }
    set time [clock_arrival $pin]
    lappend all $time
    if {[dict exists $ports $cell]} {
      lappend port $time
    }
  }
  set all_stats  [arrival_stats $all]
  set port_stats [arrival_stats $port]
  set mean [lindex $all_stats 2]
  lassign $port_stats count low port_mean high
  set off_mean [expr {max($high - $mean, $mean - $low)}]
  dict create all $all_stats port $port_stats off_mean $off_mean
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc load_kind {inst latches} {
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[dict exists $latches [$inst getName]]} {
    return latch
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return other
}

# The tree of one clock, from its port through buffers, inverters and
# clock gates. Each load pin and each output of a clock cell is a list
# {kind level instance pin cell}, the level being the number of clock cells
# passed from the port to the cell. Each net is {level name}.
proc clock_network {clock} {
  set latches {}
  foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
  }

  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_network: no net on port $clock"
  }
  set loads   {}
  set nets    {}
  set outputs {}
  set seen    {}
  set front   [list [list 0 [$port getNet]]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item level net
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend nets [list $level [$net getName]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [load_kind $inst $latches]
        lappend loads [list $kind $level [$inst getName] [[$iterm getMTerm] getName] \
          [[$inst getMaster] getName]]
        if {$kind ni {buffer inverter gate}} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [list $kind $level [$inst getName] [[$output getMTerm] getName] \
              [[$inst getMaster] getName]]
            lappend next [list [expr {$level + 1}] [$output getNet]]
          }
        }
      }
    }
    set front $next
  }
  dict create loads $loads nets $nets outputs $outputs
}

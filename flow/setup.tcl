# ----------------------------------------------------------------------------
# setup.tcl : libraries, timing and stage databases of the layout
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set lib_dir      $platform_dir/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set build_dir    $::env(BUILD_DIR)
set sram         $::env(SRAM_MACRO)

# The platform's views, which sign-off reads too
set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/$sram.lef]

# Liberty of each corner: the platform's cells, and the kit's SRAM, whose
# output capacitance limit the platform's copy gives in the wrong unit.
dict set corner_libs slow [list \
  $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram}_slow_1p08V_125C.lib]
dict set corner_libs fast [list \
  $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram}_fast_1p32V_m55C.lib]
dict set corner_libs typ [list \
  $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib   $sram_lib_dir/${sram}_typ_1p20V_25C.lib]

set mode_sdc [dict create \
  func  constraints/sarm_func.sdc \
  shift constraints/sarm_shift.sdc]

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage} {
  foreach corner $::env(CORNERS) {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $::build_dir/$stage/$::env(DESIGN_NAME).odb
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db  $::build_dir/$stage/$::env(DESIGN_NAME).odb
  write_def $::build_dir/$stage/$::env(DESIGN_NAME).def
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# One scene for each mode and corner. The slow corner of the main mode comes
# first, so that reports default to it. Once the clock trees stand, port
# budgets count from their mean arrival and clocks are propagated.
proc load_timing {modes {tree_built 0}} {
  set ::clock_tree_built $tree_built
  set ::scenes {}
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
  }
  foreach mode $modes {
    foreach corner $::env(CORNERS) {
      set names [lmap lib [dict get $::corner_libs $corner] { file rootname [file tail $lib] }]
      define_scene ${mode}_$corner -mode $mode -liberty $names
      lappend ::scenes ${mode}_$corner
    }
  }
  set_scene [lindex $modes 0]_[lindex $::env(CORNERS) 0]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
}

proc report_stage {stage} {
  set reports $::build_dir/$stage/reports
  file mkdir $reports
  report_tns -max -digits 3 > $reports/setup_tns.txt
  report_tns -min -digits 3 > $reports/hold_tns.txt
  report_design_area        > $reports/area.txt
  foreach scene $::scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end \
      -digits 3 > $reports/setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end \
      -digits 3 > $reports/hold_$scene.txt
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $reports/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}

# ----------------------------------------------------------------------------
# Procedures of the scan and ECO stages
# ----------------------------------------------------------------------------

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $cell
}

# The timer reads the extraction back from a SPEF; without that it would
# time the routed design with no wires.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef  $spef
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

# Each scene against the ECO margins, and the electrical limits
proc eco_misses {} {
  set misses {}
  foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
      lappend misses [format "setup %-12s %8.3f ns" $scene $setup]
    }
    if {$hold < $::env(ECO_HOLD_MARGIN)} {
      lappend misses [format "hold  %-12s %8.3f ns" $scene $hold]
    }
  }
  lappend misses {*}[electrical_misses]
  return $misses
}

# Slew, capacitance and fan-out against their limits
proc electrical_misses {} {
  set misses {}
  foreach {kind count} [list \
      slew        [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count] \
      fanout      [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend misses "$kind $count violations"
    }
  }
  return $misses
}

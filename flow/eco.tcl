# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage route
load_timing {func shift} 1
set_dont_use $::env(DONT_USE_CELLS)

set reports $build_dir/eco/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------

set spef $build_dir/eco/$::env(DESIGN_NAME).spef
extract_for_timing $spef

proc eco_summary {title} {
  set lines [list $title]
  foreach scene $::scenes {
    lappend lines [format "  %-12s setup %8.3f ns  hold %8.3f ns  setup TNS %9.3f ns" \
      $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [total_negative_slack -max -scene $scene]]
  }
  return $lines
}

set summary [eco_summary "before"]
set misses  [eco_misses]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair runs only where a scene misses its margin, so that a clean
# routed database passes through unchanged.
if {[llength $misses] == 0} {
  lappend summary "no miss at setup margin $::env(ECO_SETUP_MARGIN) ns and hold margin\
 $::env(ECO_HOLD_MARGIN) ns; the database is unchanged"
} else {
  lappend summary "misses:" {*}[lmap miss $misses { string cat "  " $miss }]
  source $::env(ECO_HOOK_TCL)
  extract_for_timing $spef
  lappend summary {*}[eco_summary "after"]
  set left [eco_misses]
  lappend summary "left after the ECO: [llength $left]" {*}[lmap miss $left { string cat "  " $miss }]
}

set channel [open $reports/eco.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

check_antennas -report_file $reports/antenna.rpt

report_stage eco
save_stage eco

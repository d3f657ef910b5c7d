# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and port register skew
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock_common.tcl

set corner $::env(CLOCK_CORNER)
load_final $corner $::env(CLOCK_SPEF)

set registers [clock_registers]
set ports     [port_registers $registers]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock insertion delay at $corner (func mode, sign-off parasitics), ns"
puts $report ""
puts $report [format "%-6s %-15s %7s %8s %8s %8s %8s %9s" clock registers count min mean max spread off_mean]

set register_mean {}
foreach clock {clk hclk} {
  set figures [register_arrivals $clock $registers $ports]
  lassign [dict get $figures all] count low mean high
  dict set register_mean $clock $mean
  puts $report [format "%-6s %-15s %7d %8.3f %8.3f %8.3f %8.3f %9s" $clock all $count $low $mean $high [expr {$high - $low}] -]
  lassign [dict get $figures port] count low port_mean high
  puts $report [format "%-6s %-15s %7d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock port $count $low $port_mean $high [expr {$high - $low}] [dict get $figures off_mean]]
}
puts $report ""
puts $report "spread: max - min of the group; off_mean: farthest port register from the mean of all registers of its clock"
puts $report ""

# SRAM clock pins against the mean of the core clock's registers
puts $report [format "%-52s %8s %8s" "SRAM clock pin" arrival advance]
set advances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  set pin  [get_pins [$inst getName]/A_CLK]
  set time [clock_arrival $pin]
  set advance [expr {[dict get $register_mean clk] - $time}]
  lappend advances $advance
  puts $report [format "%-52s %8.3f %8.3f" [get_full_name $pin] $time $advance]
}
lassign [arrival_stats $advances] count low mean high
puts $report [format "SRAM clock advance over %d pins: min %.3f mean %.3f max %.3f" $count $low $mean $high]
close $report

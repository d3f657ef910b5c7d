# ----------------------------------------------------------------------------
# handoff_sdc_load.tcl : hand-off constraints loaded with the netlist alone
# ----------------------------------------------------------------------------

foreach lib $::env(HANDOFF_SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_SDC_NETLIST)
link_design $::env(HANDOFF_SDC_TOP)

puts "handoff_sdc_load: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)

# Written back in sign-off's units, to be compared with what it timed
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_OUTPUT)
puts "handoff_sdc_load: loaded"

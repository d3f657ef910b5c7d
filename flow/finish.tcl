# ----------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist and extracted timing
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage eco
load_timing {func shift} 1

global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
set final $build_dir/final/$::env(DESIGN_NAME)_final
save_stage final
write_def     $final.def
write_verilog $final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Parasitics from the platform's extraction rules, which the timer reads
# back from the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef  $final.spef
foreach mode {func shift} {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
}
set_propagated_clock [all_clocks]

report_stage final

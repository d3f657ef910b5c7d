# ----------------------------------------------------------------------------
# synth.tcl : gate synthesis of the SAR supervisor
# ----------------------------------------------------------------------------

lassign $argv netlist file_list constraints lanes threads

set reports  [file dirname $netlist]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    RM_IHPSG13_1P_1024x64_c2_bm_bist

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The layout platform's cells, which layout and sign-off read too, come
# first, since the first library sets the units. The SRAM's Liberty is the
# kit's, whose output capacitance limit is given in the right unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib

# The technology LEF gives real wire loads in place of the wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef

# scan flops and lockup latches come in with scan insertion
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep the names and polarity of the RTL, so that the sign-off
# equivalence and RTL checks can pair them. Registers equal to others are
# merged (830 bits: the banks' copies of the shared sequencer bus and the
# coefficient SRAMs' repeated mask and data bits), which both checks take.
set_register_policy keep
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel

read_rtl -top sarm -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Instantiated clock gates stay, even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort gives about 2% less cell area than the default, which the
# outline at 62% utilization needs.
synthesize -effort high

report_results                > $reports/synth_results.txt
report_cell_usage             > $reports/synth_cells.txt
report_estimate -path_count 5 > $reports/synth_estimate.txt
report_checks -path_count 10  > $reports/synth_paths.txt
write_netlist $netlist

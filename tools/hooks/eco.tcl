# ----------------------------------------------------------------------------
# eco.tcl : laypnr's repair of the last violations on the routed database
# ----------------------------------------------------------------------------

# Repairs setup, hold and limits on extracted parasitics at the ECO margins,
# routes only the changed nets and extracts again, round by round.
repair_routed_timing \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin  $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

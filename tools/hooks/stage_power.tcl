# ----------------------------------------------------------------------------
# stage_power.tcl : laypnr's workload simulation from the port trace
# ----------------------------------------------------------------------------

# Plays the traced ports through the netlist with no delays and leaves each
# pin's activity for report_power. Glitches are left out, as sign-off's
# power check leaves them out. laypnr names scopes with slashes.
report_power_profile \
  -input_vcd $::env(POWER_VCD) \
  -scope     [string map {. /} $::env(POWER_SCOPE)] \
  -seed      1

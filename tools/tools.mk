# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis and layout tools
# ----------------------------------------------------------------------------

# Synthesis: gatesyn runs tools/synth.tcl with
# netlist, file list, constraints, LANES and threads
SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route: laypnr runs a stage script and exits
PNR_TOOL       = laypnr
PNR_RUN        = $(PNR_TOOL) -exit

# Hook that the routing stage sources for laypnr's own repair after routing
export POST_ROUTE_HOOK_TCL = tools/hooks/post_route.tcl

# Hook that the ECO stage sources where the routed database misses a margin
export ECO_HOOK_TCL       = tools/hooks/eco.tcl

# Hook that the stage power script sources for laypnr's workload simulation
export STAGE_POWER_HOOK_TCL = tools/hooks/stage_power.tcl

# Pictures, the GDS merge and hand-off checks run on open tools
OPENROAD_RUN   = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
TIMER_RUN      = sta -no_init -exit
KLAYOUT_RUN    = klayout -zz

PNR_TOOL_FILES = tools/tools.mk $(wildcard tools/hooks/*.tcl)

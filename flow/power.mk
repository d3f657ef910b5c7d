# ----------------------------------------------------------------------------
# power.mk : workload traces and power of stage databases
# ----------------------------------------------------------------------------

# A layout's design description lies in its build folder, except release
# 1.0's, which is the repository's own. Its trace folder takes the name of
# the description's folder.
POWER_DESIGN ?= $(if $(filter build/$(DESIGN_NAME),$(BUILD_DIR)),design.json,$(BUILD_DIR)/design.json)
POWER_NAME   ?= $(if $(filter design.json,$(POWER_DESIGN)),$(DESIGN_NAME),$(notdir $(patsubst %/,%,$(dir $(POWER_DESIGN)))))
POWER_DIR     = build/power/$(POWER_NAME)
POWER_VCD     = $(POWER_DIR)/workload_ports.vcd
POWER_SAIF    = $(POWER_DIR)/workload.saif
POWER_SCOPE   = sarm_tb.dut
POWER_BENCH   = tests/sarm_trace.sv
POWER_CONFIG  = tests/sarm_port_trace.vlt
POWER_MODELS  = $(SRAM_MODELS) sim/sg13g2_slgcp_1.sv

.PHONY: workload-vcd stage-power

# ----------------------------------------------------------------------------
# Workload traces
# ----------------------------------------------------------------------------

# A description's RTL and bench files, its bench top, and the workload run's
# plusargs with the core clock at the description's period
POWER_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["files"] + d["bench"]["files"]))' $(1)
POWER_TOP   = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(1)
POWER_ARGS  = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  run = [args for args in d["bench"]["plusargs"] if "+test=workload" in args.split()]; \
  clock = [clock["period_ns"] for clock in d["clocks"] if clock["port"] == "clk"]; \
  run and clock or sys.exit("workload-vcd: no workload run or core clock in " + sys.argv[1]); \
  print(run[0], "+period_ns=%g" % clock[0])' $(1)

$(POWER_DIR)/inputs.sha256: FORCE $(POWER_DESIGN) $(POWER_BENCH) $(POWER_CONFIG)
	@mkdir -p $(@D)
	@{ sha256sum $(POWER_DESIGN) $(POWER_BENCH) $(POWER_CONFIG) $(POWER_MODELS) \
	     $$($(call POWER_FILES,$(POWER_DESIGN))); \
	   echo '$(value TRACE_BUILD) $(value PORT_TRACE_BUILD) $(value ACTIVITY_TRACE_BUILD) $(value TRACE_RUN)'; \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The port trace and the activity trace come from two builds of one run.
# They are kept only where both runs pass with the same summary, and the
# port trace holds the bench's DUT.
$(POWER_VCD) $(POWER_SAIF) &: $(POWER_DIR)/inputs.sha256
	rm -rf $(POWER_DIR)/ports $(POWER_DIR)/activity $(POWER_DIR)/*.trace $(POWER_VCD) $(POWER_SAIF)
	{ printf '%s\n' $(POWER_MODELS); $(call POWER_FILES,$(POWER_DESIGN)); printf '%s\n' $(POWER_BENCH); } \
	  > $(POWER_DIR)/files.f
	printf '%s\n' $(POWER_CONFIG) | cat - $(POWER_DIR)/files.f > $(POWER_DIR)/port_files.f
	$(call POWER_TOP,$(POWER_DESIGN)) > $(POWER_DIR)/top.txt
	$(call POWER_ARGS,$(POWER_DESIGN)) > $(POWER_DIR)/plusargs.txt

	$(call PORT_TRACE_BUILD,$(POWER_DIR)/ports,$(POWER_DIR)/port_files.f,$$(cat $(POWER_DIR)/top.txt)) \
	  > $(POWER_DIR)/ports_build.log 2>&1 || { tail -n 20 $(POWER_DIR)/ports_build.log; exit 1; }
	$(call TRACE_RUN,$(POWER_DIR)/ports,$$(cat $(POWER_DIR)/plusargs.txt),$(POWER_DIR)/ports.trace,1) \
	  > $(POWER_DIR)/ports_run.log 2>&1 || { tail -n 20 $(POWER_DIR)/ports_run.log; exit 1; }
	grep -x 'BENCH PASS' $(POWER_DIR)/ports_run.log
	grep -q '^ *\$$scope module dut \$$end' $(POWER_DIR)/ports.trace \
	  || { echo "workload-vcd: $(POWER_SCOPE) is not traced"; exit 1; }

	$(call ACTIVITY_TRACE_BUILD,$(POWER_DIR)/activity,$(POWER_DIR)/files.f,$$(cat $(POWER_DIR)/top.txt)) \
	  > $(POWER_DIR)/activity_build.log 2>&1 || { tail -n 20 $(POWER_DIR)/activity_build.log; exit 1; }
	$(call TRACE_RUN,$(POWER_DIR)/activity,$$(cat $(POWER_DIR)/plusargs.txt),$(POWER_DIR)/activity.trace,0) \
	  > $(POWER_DIR)/activity_run.log 2>&1 || { tail -n 20 $(POWER_DIR)/activity_run.log; exit 1; }
	grep -x 'BENCH PASS' $(POWER_DIR)/activity_run.log

	grep '^SUMMARY ' $(POWER_DIR)/ports_run.log | diff - <(grep '^SUMMARY ' $(POWER_DIR)/activity_run.log)
	mv $(POWER_DIR)/ports.trace $(POWER_VCD)
	mv $(POWER_DIR)/activity.trace $(POWER_SAIF)
	grep -h -i 'walltime' $(POWER_DIR)/*_build.log $(POWER_DIR)/*_run.log
	ls -l $(POWER_VCD) $(POWER_SAIF)

workload-vcd: $(POWER_VCD) $(POWER_SAIF)

# ----------------------------------------------------------------------------
# Power of a stage database
# ----------------------------------------------------------------------------

# The router simulates the port trace on the stage's netlist, and the power
# is reported at the typical corner on the engine of sign-off's power check.
# The router's own report_power takes a cell's internal power without a
# condition as the default case, where sign-off's engine adds it to the
# conditional ones, so it puts a flop's clock pin at about half of
# sign-off's figure. The stage is never rebuilt here.
STAGE       ?= place
POWER_STAGE  = $(BUILD_DIR)/$(STAGE)
POWER_ENV    = POWER_STAGE=$(STAGE) POWER_VCD=$(POWER_VCD) POWER_SAIF=$(POWER_SAIF) \
               POWER_SCOPE=$(POWER_SCOPE) CORNERS=typ

stage-power: $(POWER_VCD) $(POWER_SAIF)
	test -f $(POWER_STAGE)/$(DB) || { echo "stage-power: no database $(POWER_STAGE)/$(DB)"; exit 1; }
	rm -rf $(POWER_STAGE)/power $(POWER_STAGE)/reports/power.txt
	mkdir -p $(POWER_STAGE)/power
	start=$$(date +%s); \
	$(POWER_ENV) $(PNR_RUN) flow/stage_power.tcl > $(POWER_STAGE)/power/activity.log 2>&1 \
	  || { tail -n 20 $(POWER_STAGE)/power/activity.log; exit 1; }; \
	simulated=$$(date +%s); \
	$(POWER_ENV) $(OPENROAD_RUN) flow/stage_power_report.tcl > $(POWER_STAGE)/power/report.log 2>&1 \
	  || { tail -n 20 $(POWER_STAGE)/power/report.log; exit 1; }; \
	echo "stage-power: simulation $$((simulated - start)) s, report $$(( $$(date +%s) - simulated )) s"
	cat $(POWER_STAGE)/reports/power.txt

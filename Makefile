# ----------------------------------------------------------------------------
# Makefile : synthesis, layout, hand-off views and checks of sarm
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk
include tools/tools.mk
include tools/checks.mk

LANES       ?= 4
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC    = constraints/sarm_func.sdc
ALL_SDC      = constraints/sarm_func.sdc constraints/sarm_shift.sdc

# Release 2.0 is laid out again from synthesis by the stages below, with
# its own settings over these (make RELEASE=2p0), beside release 1.0.
RELEASE ?= 1p0
ifeq ($(RELEASE),2p0)
export BUILD_DIR ?= build/$(DESIGN_NAME)_2p0
endif
export BUILD_DIR ?= build/$(DESIGN_NAME)
SYNTH_DIR   ?= $(BUILD_DIR)/synth
DB           = $(DESIGN_NAME).odb
FLOW_COMMON  = flow/setup.tcl $(PNR_TOOL_FILES)

include tools/equiv.mk

.PHONY: all synth synth-lanes8 eco-tree eco-synth floorplan pdn scan place cts route eco final views \
        image picture loops early check clock-tree clock-slew inject-check inject-miss ci clean FORCE

all: release-final

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each stage's hash file is rewritten only when the sums of its files and
# the values of its settings differ from the last run.
define input_hash
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(foreach setting,$(3),echo '$(setting)=$($(setting))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME)_synth.v

$(eval $(call input_hash,$(SYNTH_DIR)/inputs.sha256,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT),LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN) $@ $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(LANES) $(NUM_CORES) \
	  > $(SYNTH_DIR)/synth.log 2>&1

synth: $(SYNTH_NETLIST)

# Synthesis at eight lanes, beside the main one; not laid out
synth-lanes8:
	$(MAKE) synth LANES=8 SYNTH_DIR=$(BUILD_DIR)/synth_lanes8

# ----------------------------------------------------------------------------
# Release 1.1: patched sources and their synthesis
# ----------------------------------------------------------------------------

# Release 1.1 is a functional ECO on the routed layout of release 1.0. The
# patches in eco/ change a copy of the sources, never rtl/, model/ or tb/,
# so that every target above still builds release 1.0.
ECO_NAME      = 1p1
ECO_BUILD    ?= build/$(DESIGN_NAME)_$(ECO_NAME)
ECO_TREE      = $(ECO_BUILD)/tree
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_SOURCES   = $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tests/*.sv tests/*.svh sim/*.sv) design.json
ECO_DESIGN    = $(ECO_BUILD)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_NETLIST   = $(ECO_BUILD)/synth/$(DESIGN_NAME)_synth.v

$(eval $(call input_hash,$(ECO_BUILD)/tree.sha256,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design,))

# The patched copy, and a design description whose paths lead into it
$(ECO_DESIGN): $(ECO_BUILD)/tree.sha256
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_SOURCES) $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design $(ECO_TREE) > $@

eco-tree: $(ECO_DESIGN)

# Synthesis of the patched copy, the netlist that the ECO is proved against
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/synth \
	  RTL_FILES="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))"

# The ECO stage on release 1.0's routed layout, its GDS and its checks
include flow/eco_1p1.mk

# Release 1.2: spare cells on release 1.1's routed layout
include flow/eco_1p2.mk

# Release 1.2.1: the configuration lock on release 1.2's spare cells
include flow/eco_1p2p1.mk

# Release 2.0: release 1.2.1's function in a low-power layout
include flow/release_2p0.mk

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Release 2.0's settings stand over those of release 1.0 and of the ECOs.
ifeq ($(RELEASE),2p0)
include flow/config_2p0.mk
endif

# stage, script, input files, settings
define layout_stage
$(eval $(call input_hash,$(BUILD_DIR)/$(1)/inputs.sha256,flow/$(2).tcl $(FLOW_COMMON) $(ALL_SDC) $(3),COMMON_SETTINGS $(COMMON_SETTINGS) $(4)))
$(BUILD_DIR)/$(1)/$(DB): $(BUILD_DIR)/$(1)/inputs.sha256
	$(PNR_RUN) flow/$(2).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1
$(1): $(BUILD_DIR)/$(1)/$(DB)
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_NETLIST) $(PIN_PLACES),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,pdn,pdn,$(BUILD_DIR)/floorplan/$(DB),$(PDN_SETTINGS)))
$(eval $(call layout_stage,scan,scan,$(BUILD_DIR)/pdn/$(DB),$(SCAN_SETTINGS)))

# Spare clusters fixed on the rows after scan stitching, where placement
# starts from them
ifeq ($(PLACE_START),spares)
.PHONY: spares
$(eval $(call layout_stage,spares,spares,$(BUILD_DIR)/scan/$(DB) flow/eco_common.tcl flow/spare_common.tcl,$(SPARES_SETTINGS)))
endif
$(eval $(call layout_stage,place,place,$(BUILD_DIR)/$(PLACE_START)/$(DB),$(PLACE_SETTINGS)))
$(eval $(call layout_stage,cts,cts,$(BUILD_DIR)/place/$(DB),$(CTS_SETTINGS)))
$(eval $(call layout_stage,route,route,$(BUILD_DIR)/cts/$(DB),$(ROUTE_SETTINGS)))
$(eval $(call layout_stage,eco,eco,$(BUILD_DIR)/route/$(DB),$(ECO_SETTINGS)))
$(eval $(call layout_stage,final,finish,$(BUILD_DIR)/eco/$(DB),$(FINISH_SETTINGS)))

# The GDS: the final DEF with the kit's cell layouts merged in
FINAL_GDS = $(BUILD_DIR)/final/$(DESIGN_NAME)_final.gds

$(FINAL_GDS): $(BUILD_DIR)/final/$(DB) flow/def2gds.py
	$(KLAYOUT_RUN) -r flow/def2gds.py -rd def_file=$(BUILD_DIR)/final/$(DESIGN_NAME)_final.def \
	  -rd gds_file=$@ > $(BUILD_DIR)/final/gds.log 2>&1

final: $(FINAL_GDS)

# Release 1.0's layout is the ECO's start, so it is built first.
$(ECO_CONES_DIR)/inputs.sha256: $(ECO_START_DIR)/$(DB) $(ECO_START_SYNTH)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the final DEF and GDS, and the timing views also from
# the sign-off run of that layout, whose parasitics they take. Neither step
# rebuilds the layout: the sums of its files stand in for its stages.
HANDOFF_DIR   = $(BUILD_DIR)/handoff
SIGNOFF_DIR  ?= build/signoff/$(DESIGN_NAME)
FINAL_DEF     = $(BUILD_DIR)/final/$(DESIGN_NAME)_final.def
TECH_LEF      = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_SRAM_GDS  = $(FLOW_HOME)/platforms/$(PLATFORM)/gds/$(SRAM_MACRO).gds
VIEW_ENV      = HANDOFF_DIR=$(HANDOFF_DIR)

# Sign-off's corner names, and the RC that it extracts them at
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ  = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
RC_slow             = rcmax
RC_fast             = rcmin

# Liberty of each corner, as the layout reads it
SRAM_LIB_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_LIB_DIR        = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
CORNER_LIBS_slow    = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM_MACRO)_slow_1p08V_125C.lib
CORNER_LIBS_typ     = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/$(SRAM_MACRO)_typ_1p20V_25C.lib
CORNER_LIBS_fast    = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(SRAM_MACRO)_fast_1p32V_m55C.lib

LAYOUT_SUMS  = $(HANDOFF_DIR)/work/layout.sha256
SIGNOFF_SUMS = $(HANDOFF_DIR)/work/signoff.sha256

$(LAYOUT_SUMS): FORCE $(FINAL_GDS)
	python3 flow/handoff_source.py $@ $(FINAL_DEF) $(FINAL_GDS) > /dev/null

# The sign-off run must have judged this DEF, GDS and constraints. From a
# clean checkout the whole sign-off of the release runs first.
$(SIGNOFF_DIR)/report.json:
	$(MAKE) $(if $(filter $(RELEASE_SIGNOFF_DIR),$(SIGNOFF_DIR)),signoff,signoff-releases)

$(SIGNOFF_SUMS): FORCE $(SIGNOFF_DIR)/report.json
	python3 flow/handoff_source.py $@ $(FINAL_DEF) $(FINAL_GDS) $(ALL_SDC) \
	  --signoff $(SIGNOFF_DIR)/report.json | tail -n 1

# Layout, abstract, netlists and constraints
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(LAYOUT_SUMS)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_pg.v &: \
    $(LAYOUT_SUMS) flow/views.tcl flow/handoff_lef.py
	$(VIEW_ENV) VIEW_STEP=abstract $(PNR_RUN) flow/views.tcl > $(HANDOFF_DIR)/work/abstract.log 2>&1
	$(KLAYOUT_RUN) -r flow/handoff_lef.py -rd abstract=$(HANDOFF_DIR)/work/$(DESIGN_NAME)_abstract.lef \
	  -rd def_file=$(FINAL_DEF) -rd tech_lef=$(TECH_LEF) -rd lef_file=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  >> $(HANDOFF_DIR)/work/abstract.log 2>&1

# Constraints of each mode and corner that load with the netlist alone: the
# port budgets name the reference pin that sign-off timed them from. The
# stem is MODE_CORNER.
$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_%.sdc: $(SIGNOFF_SUMS) flow/handoff_sdc.py
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py constraints/$(DESIGN_NAME)_$(word 1,$(subst _, ,$*)).sdc \
	  $(SIGNOFF_DIR)/timing/$(word 1,$(subst _, ,$*))/$(SIGNOFF_CORNER_$(word 2,$(subst _, ,$*)))/effective.sdc \
	  $@ --mode $(word 1,$(subst _, ,$*)) --corner $(word 2,$(subst _, ,$*))

# One session for each mode and corner, on sign-off's parasitics of that
# corner. The stem is MODE_CORNER.
$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_%.lib: $(SIGNOFF_SUMS) flow/views.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_STEP=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_SPEF=$(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$(word 2,$(subst _, ,$*))).spef \
	  $(PNR_RUN) flow/views.tcl > $(HANDOFF_DIR)/work/model_$*.log 2>&1

# Sign-off's parasitics and timing reports of the slow and fast corners
$(HANDOFF_DIR)/spef/$(DESIGN_NAME)_%.spef: $(SIGNOFF_SUMS)
	@mkdir -p $(@D)
	cp $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$(word 1,$(subst _, ,$*))).spef $@

$(HANDOFF_DIR)/timing/%/setup.rpt $(HANDOFF_DIR)/timing/%/hold.rpt: $(SIGNOFF_SUMS)
	@mkdir -p $(@D)
	cp $(addprefix $(SIGNOFF_DIR)/timing/$(word 1,$(subst _, ,$*))/$(SIGNOFF_CORNER_$(word 2,$(subst _, ,$*)))/, \
	  setup.rpt hold.rpt effective.sdc max_slew.rpt max_capacitance.rpt max_fanout.rpt) $(@D)

$(HANDOFF_DIR)/signoff_report.json: $(SIGNOFF_SUMS)
	cp $(SIGNOFF_DIR)/report.json $@

# Clock insertion delay and port register skew, one corner a session
$(HANDOFF_DIR)/work/clock_%.txt: $(SIGNOFF_SUMS) flow/clock_report.tcl flow/clock_common.tcl flow/setup.tcl
	CLOCK_CORNER=$* CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$*).spef CLOCK_REPORT=$@ \
	  $(PNR_RUN) flow/clock_report.tcl > $(HANDOFF_DIR)/work/clock_$*.log 2>&1

$(HANDOFF_DIR)/clock_report.txt: $(HANDOFF_DIR)/work/clock_slow.txt $(HANDOFF_DIR)/work/clock_fast.txt
	cat $^ > $@

MODES         = func shift
VIEWS         = $(addprefix $(HANDOFF_DIR)/,$(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v \
                  $(DESIGN_NAME)_pg.v)
TIMING_VIEWS  = $(addprefix $(HANDOFF_DIR)/,clock_report.txt signoff_report.json \
                  $(foreach mode,$(MODES),$(foreach corner,slow typ fast,sdc/$(DESIGN_NAME)_$(mode)_$(corner).sdc)) \
                  $(foreach mode,$(MODES),$(foreach corner,slow typ fast,lib/$(DESIGN_NAME)_$(mode)_$(corner).lib)) \
                  $(foreach corner,slow fast,spef/$(DESIGN_NAME)_$(corner)_$(RC_$(corner)).spef) \
                  $(foreach mode,$(MODES),$(foreach corner,slow fast,timing/$(mode)_$(corner)/setup.rpt)))

.PHONY: handoff handoff-releases handoff-views handoff-$(ECO_NAME) clock-report signoff signoff-releases

# The views that need no sign-off run
views: $(VIEWS)

clock-report: $(HANDOFF_DIR)/clock_report.txt

# The views of release 2.0, held to its layout by the view check, and those
# of the earlier releases apart
handoff: handoff-$(RELEASE_NAME)

handoff-releases: handoff-views handoff-$(ECO_NAME) handoff-$(SPARE_NAME) handoff-$(LOCK_NAME)

# Release 1.1's views come from the ECO's layout and its own sign-off run,
# through the same rules; the ECO's final database is built already.
ECO_SIGNOFF_DIR = build/signoff/$(DESIGN_NAME)-$(ECO_NAME)

$(ECO_SIGNOFF_DIR)/report.json:
	$(MAKE) signoff-releases

handoff-$(ECO_NAME): eco-$(ECO_NAME) $(ECO_SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory handoff-views BUILD_DIR=$(ECO_BUILD) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  -o $(ECO_BUILD)/final/$(DB)

# Every view of one layout, then the check that holds them to each other.
# A layout with spare cells adds their table.
SPARE_TABLE ?=

handoff-views: $(VIEWS) $(TIMING_VIEWS) $(SPARE_TABLE)
	scripts/check_views $(HANDOFF_DIR) flow/config.mk --def $(FINAL_DEF) --map $(KIT_LAYER_MAP) \
	  --sram-gds $(KIT_SRAM_GDS) --name $(DESIGN_NAME) $(if $(SPARE_TABLE),--spares $(SPARE_TABLE)) \
	  --timer "$(TIMER_RUN)" --load-script flow/handoff_sdc_load.tcl \
	  --effective '$(SIGNOFF_DIR)/timing/{mode}/{corner}/effective.sdc' \
	  $(foreach corner,slow typ fast,--corner $(corner) $(SIGNOFF_CORNER_$(corner)) $(CORNER_LIBS_$(corner))) \
	  | tee $(HANDOFF_DIR)/check_views.log

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

# Clock tree figures of a final layout at each corner, and the slew at every
# clock pin of its trees at each corner and mode, on a sign-off run's
# parasitics; the power of the clock cells comes from that run where it
# measured power.
CLOCK_SPEF_DIR   ?= $(SIGNOFF_DIR)/parasitics
CLOCK_POWER_FILE  = $(wildcard $(SIGNOFF_DIR)/power/instances.tsv)
CLOCK_SLEW_LIMIT ?= 0.150
CLOCK_SLEW_SPEFS  = $(foreach corner,slow typ fast,$(corner) $(CLOCK_SPEF_DIR)/$(SIGNOFF_CORNER_$(corner)).spef)

$(BUILD_DIR)/final/reports/clock_tree_%.txt: FORCE
	CLOCK_CORNER=$* CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(SIGNOFF_CORNER_$*).spef CLOCK_REPORT=$@ \
	  CLOCK_POWER=$(CLOCK_POWER_FILE) $(PNR_RUN) flow/clock_tree.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -n 5 $(@:.txt=.log); exit 1; }

clock-tree: $(foreach corner,slow typ fast,$(BUILD_DIR)/final/reports/clock_tree_$(corner).txt)

clock-slew:
	CLOCK_SLEW_SPEFS="$(CLOCK_SLEW_SPEFS)" CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  CLOCK_SLEW_REPORT=$(BUILD_DIR)/final/reports/clock_slew.txt \
	  $(PNR_RUN) flow/clock_slew.tcl > $(BUILD_DIR)/final/reports/clock_slew.log 2>&1 \
	  || { tail -n 25 $(BUILD_DIR)/final/reports/clock_slew.log; exit 1; }
	tail -n 1 $(BUILD_DIR)/final/reports/clock_slew.log

IMAGE_STAGE ?= final

image: $(BUILD_DIR)/$(IMAGE_STAGE)/$(DB)
	IMAGE_STAGE=$(IMAGE_STAGE) $(OPENROAD_RUN) flow/image.tcl > $(BUILD_DIR)/$(IMAGE_STAGE)/image.log 2>&1

# Setup slack through the running-sum and lane accumulator loops
loops: $(BUILD_DIR)/final/$(DB) flow/loops.tcl
	$(PNR_RUN) flow/loops.tcl > $(BUILD_DIR)/final/loops.log 2>&1 || { tail -n 5 $(BUILD_DIR)/final/loops.log; exit 1; }
	cat $(BUILD_DIR)/final/reports/loops.txt

# SRAMs, cells coloured by unit, the notch and the pins of a stage, with
# the spare cells marked where the spare stage ran
SPARE_LIST = $(wildcard $(BUILD_DIR)/spares/reports/spares.txt)

picture: $(BUILD_DIR)/$(IMAGE_STAGE)/$(DB) flow/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_RUN) -r flow/picture.py \
	  -rd def_file=$(BUILD_DIR)/$(IMAGE_STAGE)/$(DESIGN_NAME).def \
	  -rd png_file=$(BUILD_DIR)/$(IMAGE_STAGE)/$(DESIGN_NAME)_floorplan.png \
	  $(if $(SPARE_LIST),-rd spare_file=$(SPARE_LIST)) > $(BUILD_DIR)/$(IMAGE_STAGE)/picture.log 2>&1

# Release 1.1's final layout with the ECO's cells marked in magenta
picture-$(ECO_NAME): eco-$(ECO_NAME) flow/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_RUN) -r flow/picture.py \
	  -rd def_file=$(ECO_BUILD)/final/$(DESIGN_NAME).def \
	  -rd png_file=$(ECO_BUILD)/final/$(DESIGN_NAME)_eco.png \
	  -rd mark_file=$(ECO_BUILD)/eco/reports/added.txt > $(ECO_BUILD)/final/picture.log 2>&1

# Release 1.2's final layout with release 1.1's ECO cells in magenta and the
# spare cells marked apart
picture-$(SPARE_NAME): $(SPARE_BUILD)/handoff/spares.csv flow/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_RUN) -r flow/picture.py \
	  -rd def_file=$(SPARE_FINAL).def -rd png_file=$(SPARE_BUILD)/final/$(DESIGN_NAME)_spares.png \
	  -rd mark_file=$(ECO_BUILD)/eco/reports/added.txt -rd mark_label="release 1.1 ECO cells" \
	  -rd spare_file=$(SPARE_BUILD)/handoff/spares.csv > $(SPARE_BUILD)/final/picture.log 2>&1

# Constraints and taps of the placed design, before routing
early: $(BUILD_DIR)/place/$(DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD_DIR)/place/$(DESIGN_NAME).def \
	  --out build/signoff/$(DESIGN_NAME).early

# The project's own floorplan and scan checks of the placed design, with
# the spare registers off the chains where the spare stage ran
check: $(BUILD_DIR)/place/$(DB)
	python3 scripts/check_floorplan $(BUILD_DIR)/place/$(DESIGN_NAME).def flow/config.mk \
	  $(if $(filter spares,$(PLACE_START)),--spares 'spare_*')

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS    = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_DIR    ?= build/checks/xcheck
XCHECK_RTL    ?= $(RTL_FILES)
XCHECK_BENCH  ?= tests/xcheck_tb.sv
XCHECK_SEED   ?= 1

# No control output unknown around both resets (four-state RTL simulation)
xcheck:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(abspath $(XCHECK_RTL)) $(SRAM_MODELS) \
	  $(abspath sim/sg13g2_slgcp_1.sv $(XCHECK_BENCH)) > $(XCHECK_DIR)/xcheck.f
	$(call FOUR_STATE_SIM,$(XCHECK_DIR)/xcheck.f,xcheck_tb,$(XCHECK_SEED)) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 30 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep 'xcheck: PASS' $(XCHECK_DIR)/xcheck.log

# ECC_INJECT writes that disarm a bank (interface specification, section
# 4.4), run on the RTL that a design description lists. The log's folder is
# named after the folder of the description.
INJECT_DESIGN  ?= build/$(DESIGN_NAME)_2p0/design.json
INJECT_NAME     = $(notdir $(patsubst %/,%,$(dir $(INJECT_DESIGN))))
INJECT_DIR     ?= build/checks/inject_$(INJECT_NAME)
INJECT_BENCH    = tests/inject_disarm_tb.sv
INJECT_SEED    ?= 1
INJECT_THREADS ?= 2

# File list: a description's RTL, the SRAM models, the clock gate and the bench
INJECT_FILES = python3 -c 'import json, os, sys; print("\n".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' $(1); \
  printf '%s\n' $(SRAM_MODELS) $(abspath sim/sg13g2_slgcp_1.sv $(INJECT_BENCH))

inject-check: $(INJECT_DESIGN)
	rm -f $(INJECT_DIR)/inject.f $(INJECT_DIR)/inject.log
	mkdir -p $(INJECT_DIR)
	{ $(call INJECT_FILES,$(INJECT_DESIGN)); } > $(INJECT_DIR)/inject.f
	$(call FOUR_STATE_SIM_THREADS,$(INJECT_DIR)/inject.f,inject_disarm_tb,$(INJECT_SEED),$(INJECT_THREADS)) \
	  > $(INJECT_DIR)/inject.log 2>&1 || { tail -n 30 $(INJECT_DIR)/inject.log; exit 1; }
	grep -x 'inject_disarm: PASS' $(INJECT_DIR)/inject.log

# Release 1.2.1 keeps a bank armed through a later ECC_INJECT write, so the
# bench must fail there, each case only on the injection of bank 2 word 1
# that its second ECC_INJECT write cancels.
INJECT_MISS_DIR = build/checks/inject_$(DESIGN_NAME)_$(LOCK_NAME)

inject-miss: $(LOCK_DESIGN)
	rm -f $(INJECT_MISS_DIR)/inject.f $(INJECT_MISS_DIR)/inject.log
	mkdir -p $(INJECT_MISS_DIR)
	{ $(call INJECT_FILES,$(LOCK_DESIGN)); } > $(INJECT_MISS_DIR)/inject.f
	if $(call FOUR_STATE_SIM_THREADS,$(INJECT_MISS_DIR)/inject.f,inject_disarm_tb,$(INJECT_SEED),$(INJECT_THREADS)) \
	  > $(INJECT_MISS_DIR)/inject.log 2>&1; then echo "inject-miss: the bench passed on release 1.2.1"; exit 1; fi
	grep -E '^inject_disarm: case 1 FAIL: bank 2 word 1 injected \([^;]*\)$$' $(INJECT_MISS_DIR)/inject.log
	grep -E '^inject_disarm: case 2 FAIL: bank 2 word 1 injected \([^;]*\)$$' $(INJECT_MISS_DIR)/inject.log

# The tests of release 2.0's mend, on its RTL before and after
include tests/checks_2p0.mk

# Workload port trace and the power of stage databases
include flow/power.mk

# Every scan chain of the final netlist flushes at its described length
scan-flush: $(BUILD_DIR)/final/$(DB)
	scripts/scan_flush $(BUILD_DIR)/final/$(DESIGN_NAME)_final.v \
	  $(BUILD_DIR)/scan/chains.txt build/checks/scan

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 2.0 is the design that is handed off. Its sign-off rebuilds its
# layout and GDS, runs the project's own checks of it and then the whole
# sign-off, whose [frozen] table reads release 1.2.1's final DEF, so the
# layouts of releases 1.0 to 1.2.1 are built too. SIGNOFF_ARGS may add
# --record or --release. The clock pin slew is measured on the sign-off
# run's parasitics. The sign-offs of releases 1.0.1 to 1.2.1 and their own
# checks (signoff-releases) are outside this target.
SIGNOFF_ARGS ?=

signoff: release-final $(LOCK_FINAL).gds release-checks release-rtl-proof mend-check
	signoff run signoff/$(DESIGN_NAME)_$(RELEASE_NAME).toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory release-clock

# Releases 1.0.1 to 1.2.1: their views, the project's own checks and their
# sign-offs, one after another, since one whole run took up to 29 GB of
# this machine's 47 GB (run 22)
signoff-releases: final views xcheck scan-flush equiv check loops eco-checks spare-checks lock-checks
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_ARGS)
	signoff run signoff/$(DESIGN_NAME)_$(ECO_NAME).toml $(SIGNOFF_ARGS)
	signoff run signoff/$(DESIGN_NAME)_$(SPARE_NAME).toml $(SIGNOFF_ARGS)
	signoff run signoff/$(DESIGN_NAME)_$(LOCK_NAME).toml $(SIGNOFF_ARGS)

# The project's own checks of release 1.1: floorplan and scan targets, the
# four-state reset run on the patched RTL, the loop report, the scan flush
# and the equivalence proof, and the sign-off's list of the ECO's cells
# against the layout just built
ECO_FROZEN = signoff/$(DESIGN_NAME)_$(ECO_NAME)_frozen.toml

eco-checks: eco-$(ECO_NAME)-check
	python3 scripts/check_floorplan $(ECO_BUILD)/final/$(DESIGN_NAME)_final.def flow/config.mk --routed
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_DIR=build/checks/xcheck_$(ECO_NAME)
	$(MAKE) --no-print-directory loops BUILD_DIR=$(ECO_BUILD) -o $(ECO_BUILD)/final/$(DB)
	python3 scripts/eco_frozen $(ECO_BUILD)/eco/reports/added.txt $(ECO_BUILD)/eco/reports/removed.txt \
	  | diff - $(ECO_FROZEN) > /dev/null || { echo "$(ECO_FROZEN) is not the list of this ECO: make eco-frozen"; exit 1; }

# Writes the list again after a change to the ECO
eco-frozen: eco-$(ECO_NAME)
	python3 scripts/eco_frozen $(ECO_BUILD)/eco/reports/added.txt $(ECO_BUILD)/eco/reports/removed.txt > $(ECO_FROZEN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Release 2.0 is what CI builds and checks: the flow at full size through
# detailed routing and the GDS, the early sign-off of the placed design,
# the floorplan, scan and spare checks, the proof that the final netlist
# equals the RTL, and the layout checks of the routed design. A miss that
# signoff/pending lists leaves its run OPEN. Each make of the release
# rewrites its stages' hash files, so these steps run one after another.
CI_STEPS = final early check equiv layout

# Sign-off's function checks of release 2.0 (lock, bench, coverage and
# mutants) and the simulation tests of its RTL share nothing with the
# layout, so they run beside it, and their logs follow at the end.
# The patched source copies are made first, and the steps beside the
# layout never make them again, so that no two makes write one hash file.
CI_BESIDE = function tests
CI_LOG    = build/ci
CI_TREES  = $(RELEASE_DESIGN) $(RELEASE_PRIOR_DESIGN) $(LOCK_DESIGN)
CI_KEEP   = $(foreach tree,$(CI_TREES),-o $(dir $(tree))tree.sha256)

ci:
	@mkdir -p $(CI_LOG)
	$(MAKE) --no-print-directory $(CI_TREES)
	@for step in $(CI_BESIDE); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(CI_KEEP) ci-$$step > $(CI_LOG)/$$step.log 2>&1; then echo 0; else echo 1; fi \
	      > $(CI_LOG)/$$step.status; \
	    echo "ci: step $$step took $$(( $$(date +%s) - start )) s" >> $(CI_LOG)/$$step.log ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	  echo "ci: step $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	for step in $(CI_BESIDE); do \
	  cat $(CI_LOG)/$$step.log; \
	  if [ "$$(cat $(CI_LOG)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: $(RELEASE_DESIGN)
	signoff run signoff/$(DESIGN_NAME)_$(RELEASE_NAME).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(DESIGN_NAME)-$(RELEASE_NAME).function

# The four-state reset run, the injection and mend tests on release 2.0's
# RTL, and their misses on the RTL before each fix
ci-tests: $(RELEASE_DESIGN)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(RELEASE_RTL_FILES)" XCHECK_BENCH=$(RELEASE_TREE)/tests/xcheck_tb.sv \
	  XCHECK_DIR=build/checks/xcheck_$(RELEASE_NAME)
	$(MAKE) --no-print-directory inject-check INJECT_DESIGN=$(RELEASE_DESIGN)
	$(MAKE) --no-print-directory inject-miss
	$(MAKE) --no-print-directory mend-check
	$(MAKE) --no-print-directory mend-miss

ci-final: release-final

ci-early: release-early

ci-check: release-check

ci-equiv: release-proof

ci-layout: release-final
	signoff run signoff/$(DESIGN_NAME)_$(RELEASE_NAME).toml --only macros,grid,routing,slack \
	  --out build/signoff/$(DESIGN_NAME)-$(RELEASE_NAME).layout

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ----------------------------------------------------------------------------
# eco_1p2p1.mk : release 1.2.1 configuration lock on the spare cells
# ----------------------------------------------------------------------------

# Release 1.2's final database is the start, read here and never rebuilt.
# The sources are release 1.1's patched copy with the patches of
# eco/1p2p1/ on top.
LOCK_NAME       = 1p2p1
LOCK_BUILD     ?= build/$(DESIGN_NAME)_$(LOCK_NAME)
LOCK_TREE       = $(LOCK_BUILD)/tree
LOCK_PATCHES    = $(sort $(wildcard eco/$(LOCK_NAME)/*.patch))
LOCK_DESIGN     = $(LOCK_BUILD)/design.json
LOCK_RTL_FILES  = $(addprefix $(LOCK_TREE)/,$(RTL_FILES))
LOCK_NETLIST    = $(LOCK_BUILD)/synth/$(DESIGN_NAME)_synth.v
LOCK_START      = $(SPARE_BUILD)/final
LOCK_START_FILES = $(LOCK_START)/$(DB) $(LOCK_START)/$(DESIGN_NAME)_final.spef \
                   $(LOCK_START)/$(DESIGN_NAME)_final.def $(SPARE_BUILD)/scan/chains.txt
LOCK_FINAL      = $(LOCK_BUILD)/final/$(DESIGN_NAME)_final
LOCK_REPORTS    = $(LOCK_BUILD)/eco/reports
LOCK_PLAN       = flow/eco_lock_plan.tcl

# The changed nets are routed on these layers, so that the base layers and
# Metal1 stay as release 1.2 made them. The mask check lets these layers
# and the vias between them differ from release 1.2 and no other.
export LOCK_LAYERS = Metal2-Metal5
LOCK_MASK_LAYERS   = Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

LOCK_SETTINGS = LOCK_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS

.PHONY: lock-tree lock-synth eco-$(LOCK_NAME) eco-$(LOCK_NAME)-check lock-check lock-flush lock-proof lock-checks \
        handoff-$(LOCK_NAME) \
        picture-$(LOCK_NAME) lock-cones

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

$(eval $(call input_hash,$(LOCK_BUILD)/tree.sha256,$(ECO_SOURCES) $(ECO_PATCHES) $(LOCK_PATCHES) scripts/eco_design,))

$(LOCK_DESIGN): $(LOCK_BUILD)/tree.sha256
	rm -rf $(LOCK_TREE)
	mkdir -p $(LOCK_TREE)
	cp -r --parents $(ECO_SOURCES) $(LOCK_TREE)
	for patch in $(ECO_PATCHES) $(LOCK_PATCHES); do \
	  patch -d $(LOCK_TREE) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design $(LOCK_TREE) > $@

lock-tree: $(LOCK_DESIGN)

lock-synth: $(LOCK_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LOCK_BUILD)/synth \
	  RTL_FILES="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOCK_DESIGN))"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(LOCK_BUILD)/eco/inputs.sha256: FORCE flow/eco_lock.tcl flow/eco_common.tcl $(LOCK_PLAN) $(FLOW_COMMON) $(ALL_SDC) | $(LOCK_START)/$(DB)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(LOCK_START_FILES); \
	   $(foreach setting,COMMON_SETTINGS $(COMMON_SETTINGS) $(LOCK_SETTINGS),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOCK_BUILD)/eco/$(DB): $(LOCK_BUILD)/eco/inputs.sha256
	BUILD_DIR=$(LOCK_BUILD) LOCK_START_DIR=$(LOCK_START) LOCK_PLAN=$(LOCK_PLAN) \
	  LOCK_START_CHAINS=$(SPARE_BUILD)/scan/chains.txt \
	  $(PNR_RUN) flow/eco_lock.tcl > $(LOCK_BUILD)/eco/eco.log 2>&1 \
	  || { tail -n 5 $(LOCK_BUILD)/eco/eco.log; exit 1; }

# The final database, DEF, netlist and parasitics, as for release 1.0; the
# stage writes the scan chains with the lock register.
$(LOCK_BUILD)/final/$(DB): $(LOCK_BUILD)/eco/$(DB) flow/finish.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(LOCK_BUILD) $(PNR_RUN) flow/finish.tcl > $(LOCK_BUILD)/final/final.log 2>&1 \
	  || { tail -n 5 $(LOCK_BUILD)/final/final.log; exit 1; }

$(LOCK_FINAL).gds: $(LOCK_BUILD)/final/$(DB) flow/def2gds.py
	$(KLAYOUT_RUN) -r flow/def2gds.py -rd def_file=$(LOCK_FINAL).def -rd gds_file=$@ \
	  > $(LOCK_BUILD)/final/gds.log 2>&1

eco-$(LOCK_NAME): $(LOCK_FINAL).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SPARE_CHECK_ARGS = flow/eco_1p2.mk flow/config.mk \
  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(ECO_PLATFORM)/lef/$(SRAM_MACRO).lef \
  --pending signoff/pending

# The spare registers that the plan puts on a chain
LOCK_REGISTERS = $(shell awk '$$1 == "lock_cell" && $$2 ~ /sdfrbpq/ { print $$2 }' $(LOCK_PLAN))

# The spares in use against the plan, and every other spare tied as in
# release 1.2
lock-check: eco-$(LOCK_NAME)
	python3 scripts/check_spares $(LOCK_FINAL).def $(SPARE_CHECK_ARGS) --plan $(LOCK_PLAN)

# The scan flush through the changed chain, and the proof of the final
# netlist against the patched RTL, side by side under make -j
eco-$(LOCK_NAME)-check: lock-flush lock-proof

lock-flush: lock-check
	scripts/scan_flush $(LOCK_FINAL).v $(LOCK_BUILD)/scan/chains.txt $(LOCK_BUILD)/checks/scan

lock-proof: lock-check $(LOCK_DESIGN)
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(LOCK_BUILD) EQUIV_DIR=build/equiv/$(DESIGN_NAME)_$(LOCK_NAME) \
	  RTL_FILES="$(LOCK_RTL_FILES)" -o $(LOCK_BUILD)/final/$(DB)

# Every mask layer but those of LOCK_MASK_LAYERS as release 1.2 drew it,
# the floorplan and scan targets with the lock register on its chain, the
# four-state reset run on the patched RTL, and the loop report. The
# synthesis of the patched copy is the sign-off's netlist.
lock-checks: eco-$(LOCK_NAME)-check lock-synth
	$(PYTHON_EXE) scripts/check_masks $(LOCK_START)/$(DESIGN_NAME)_final.gds $(LOCK_FINAL).gds \
	  --map $(KIT_LAYER_MAP) --change $(LOCK_MASK_LAYERS) --threads $(NUM_CORES)
	python3 scripts/check_floorplan $(LOCK_FINAL).def flow/config.mk --routed --spares 'spare_*' \
	  $(addprefix --in-use ,$(LOCK_REGISTERS))
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(LOCK_RTL_FILES)" XCHECK_BENCH=$(LOCK_TREE)/tests/xcheck_tb.sv \
	  XCHECK_DIR=build/checks/xcheck_$(LOCK_NAME)
	$(MAKE) --no-print-directory loops BUILD_DIR=$(LOCK_BUILD) -o $(LOCK_BUILD)/final/$(DB)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Release 1.2.1's views come from its layout and its own sign-off run, with
# the spare table marking the spares in use.
LOCK_SIGNOFF_DIR = build/signoff/$(DESIGN_NAME)-$(LOCK_NAME)

$(LOCK_SIGNOFF_DIR)/report.json:
	$(MAKE) signoff-releases

$(LOCK_BUILD)/handoff/spares.csv: $(LOCK_FINAL).gds scripts/check_spares $(LOCK_PLAN)
	@mkdir -p $(@D)
	python3 scripts/check_spares $(LOCK_FINAL).def $(SPARE_CHECK_ARGS) --plan $(LOCK_PLAN) \
	  --table $@ > $(LOCK_BUILD)/handoff/spares.log

handoff-$(LOCK_NAME): eco-$(LOCK_NAME) $(LOCK_SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory handoff-views BUILD_DIR=$(LOCK_BUILD) SIGNOFF_DIR=$(LOCK_SIGNOFF_DIR) \
	  SPARE_TABLE=$(LOCK_BUILD)/handoff/spares.csv -o $(LOCK_BUILD)/final/$(DB)

# Release 1.2.1's final layout with the spares in use marked in magenta,
# drawn larger than the other spares
picture-$(LOCK_NAME): $(LOCK_BUILD)/handoff/spares.csv flow/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_RUN) -r flow/picture.py \
	  -rd def_file=$(LOCK_FINAL).def -rd png_file=$(LOCK_BUILD)/final/$(DESIGN_NAME)_lock.png \
	  -rd mark_file=$(LOCK_REPORTS)/used.txt -rd mark_label="spares used by release 1.2.1" -rd mark_size=40 \
	  -rd spare_file=$(LOCK_BUILD)/handoff/spares.csv > $(LOCK_BUILD)/final/picture.log 2>&1

# The synthesized difference that the plan carries: endpoints of release
# 1.2's synthesis netlist (release 1.1's) and of the patched one compared by
# structure and proof. Only its report is read; the plan is made by hand.
LOCK_CONES_DIR = $(LOCK_BUILD)/cones

lock-cones: lock-synth
	@mkdir -p $(LOCK_CONES_DIR)
	python3 scripts/eco_cones --old $(ECO_NETLIST) --new $(LOCK_NETLIST) --routed $(LOCK_START)/$(DESIGN_NAME)_final.v \
	  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(ECO_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --edits $(LOCK_CONES_DIR)/unused_edits.tcl --report $(LOCK_CONES_DIR)/cones.txt --work $(LOCK_CONES_DIR) \
	  > $(LOCK_CONES_DIR)/cones.log 2>&1 || { tail -n 5 $(LOCK_CONES_DIR)/cones.log; exit 1; }
	head -n 16 $(LOCK_CONES_DIR)/cones.txt

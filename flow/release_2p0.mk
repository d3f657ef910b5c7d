# ----------------------------------------------------------------------------
# release_2p0.mk : release 2.0, a low-power layout from synthesis
# ----------------------------------------------------------------------------

# Release 2.0 is release 1.2.1's function laid out anew. Its sources are
# release 1.2.1's patched copy with the patches of eco/2p0/ on top, and its
# layout runs the stages of release 1.0 in a build folder of its own, with
# the settings of flow/config_2p0.mk over those of flow/config.mk.
RELEASE_NAME      = 2p0
RELEASE_BUILD    ?= build/$(DESIGN_NAME)_$(RELEASE_NAME)
RELEASE_TREE      = $(RELEASE_BUILD)/tree
RELEASE_PATCHES   = $(sort $(wildcard eco/$(RELEASE_NAME)/*.patch))
RELEASE_DESIGN    = $(RELEASE_BUILD)/design.json
RELEASE_RTL_FILES = $(addprefix $(RELEASE_TREE)/,$(RTL_FILES))
RELEASE_NETLIST   = $(RELEASE_BUILD)/synth/$(DESIGN_NAME)_synth.v
RELEASE_FINAL     = $(RELEASE_BUILD)/final/$(DESIGN_NAME)_final
RELEASE_FILES     = python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_DESIGN)

.PHONY: release-tree release-prior-tree release-synth release-place release-final release-check release-flush release-proof \
        release-rtl-proof release-checks release-early release-picture release-clock handoff-$(RELEASE_NAME) pin-places

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(eval $(call input_hash,$(RELEASE_BUILD)/tree.sha256,$(ECO_SOURCES) $(ECO_PATCHES) $(LOCK_PATCHES) \
  $(RELEASE_PATCHES) scripts/eco_design,))

$(RELEASE_DESIGN): $(RELEASE_BUILD)/tree.sha256
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	cp -r --parents $(ECO_SOURCES) $(RELEASE_TREE)
	for patch in $(ECO_PATCHES) $(LOCK_PATCHES) $(RELEASE_PATCHES); do \
	  patch -d $(RELEASE_TREE) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design $(RELEASE_TREE) > $@

release-tree: $(RELEASE_DESIGN)

# Release 2.0 as run 30 signed it off, before the mend of the uncorrectable
# write-back and of the fabric reset's drop, for the tests that must fail
# there. The mend's patches also go on release 1.2.1's copy for the proof.
RELEASE_MEND_PATCHES  = $(wildcard eco/$(RELEASE_NAME)/03_*.patch eco/$(RELEASE_NAME)/04_*.patch)
RELEASE_PRIOR_BUILD   = build/$(DESIGN_NAME)_$(RELEASE_NAME)_prior
RELEASE_PRIOR_DESIGN  = $(RELEASE_PRIOR_BUILD)/design.json

$(eval $(call input_hash,$(RELEASE_PRIOR_BUILD)/tree.sha256,$(ECO_SOURCES) $(ECO_PATCHES) $(LOCK_PATCHES) \
  $(RELEASE_PATCHES) scripts/eco_design,))

$(RELEASE_PRIOR_DESIGN): $(RELEASE_PRIOR_BUILD)/tree.sha256
	rm -rf $(RELEASE_PRIOR_BUILD)/tree
	mkdir -p $(RELEASE_PRIOR_BUILD)/tree
	cp -r --parents $(ECO_SOURCES) $(RELEASE_PRIOR_BUILD)/tree
	for patch in $(ECO_PATCHES) $(LOCK_PATCHES) $(filter-out $(RELEASE_MEND_PATCHES),$(RELEASE_PATCHES)); do \
	  patch -d $(RELEASE_PRIOR_BUILD)/tree -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design $(RELEASE_PRIOR_BUILD)/tree > $@

release-prior-tree: $(RELEASE_PRIOR_DESIGN)

# Release 1.2.1's copy with the mend on top, which the proof below compares
# release 2.0 with
RELEASE_REFERENCE_BUILD = build/$(DESIGN_NAME)_$(RELEASE_NAME)_reference
RELEASE_REFERENCE_TREE  = $(RELEASE_REFERENCE_BUILD)/tree
RELEASE_REFERENCE       = $(RELEASE_REFERENCE_BUILD)/design.json

$(eval $(call input_hash,$(RELEASE_REFERENCE_BUILD)/tree.sha256,$(ECO_SOURCES) $(ECO_PATCHES) $(LOCK_PATCHES) \
  $(RELEASE_MEND_PATCHES) scripts/eco_design,))

$(RELEASE_REFERENCE): $(RELEASE_REFERENCE_BUILD)/tree.sha256
	rm -rf $(RELEASE_REFERENCE_TREE)
	mkdir -p $(RELEASE_REFERENCE_TREE)
	cp -r --parents $(ECO_SOURCES) $(RELEASE_REFERENCE_TREE)
	for patch in $(ECO_PATCHES) $(LOCK_PATCHES) $(RELEASE_MEND_PATCHES); do \
	  patch -d $(RELEASE_REFERENCE_TREE) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design $(RELEASE_REFERENCE_TREE) > $@

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# Every stage of the release runs in a make of its own, which reads the
# release's settings and takes the patched copy's files as its RTL.
RELEASE_MAKE = $(MAKE) --no-print-directory RELEASE=$(RELEASE_NAME) BUILD_DIR=$(RELEASE_BUILD) \
  RTL_FILES="$$($(RELEASE_FILES))"

release-synth: $(RELEASE_DESIGN)
	$(RELEASE_MAKE) synth

release-place: $(RELEASE_DESIGN)
	$(RELEASE_MAKE) place

release-final: $(RELEASE_DESIGN)
	$(RELEASE_MAKE) final

release-%-stage: $(RELEASE_DESIGN)
	$(RELEASE_MAKE) $*

# ----------------------------------------------------------------------------
# Proof against release 1.2.1
# ----------------------------------------------------------------------------

# The synthesis netlist stands for release 2.0's RTL. It is proved equal to
# that RTL, then to release 1.2.1's patched RTL with the mend's patches on
# top, with the registers of the release's cut list left out of the
# comparison. No layout is needed, and the netlist has no scan chains, so
# the scan outputs stay in both proofs.
RELEASE_PROOF_DIR ?= build/equiv/$(DESIGN_NAME)_$(RELEASE_NAME)
RELEASE_PROOF      = $(MAKE) --no-print-directory equiv BUILD_DIR=$(RELEASE_BUILD) EQUIV_NETLIST=$(RELEASE_NETLIST) \
                     EQUIV_DROP= -o $(RELEASE_BUILD)/final/$(DB)

release-rtl-proof: release-synth $(RELEASE_REFERENCE)
	$(RELEASE_PROOF) EQUIV_DIR=$(RELEASE_PROOF_DIR)/own_rtl RTL_FILES="$(RELEASE_RTL_FILES)"
	$(RELEASE_PROOF) EQUIV_DIR=$(RELEASE_PROOF_DIR)/rtl_$(LOCK_NAME)_mended RTL_FILES="$(addprefix $(RELEASE_REFERENCE_TREE)/,$(RTL_FILES))" \
	  EQUIV_CUTS=$(RELEASE_EQUIV_CUTS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The spares of a new layout are held to the reach itself, 150 um, and not
# to the best that a fixed placement allows.
RELEASE_SPARE_ARGS = flow/eco_1p2.mk flow/config.mk \
  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(ECO_PLATFORM)/lef/$(SRAM_MACRO).lef \
  --bound 150 --clock clk --clock hclk

# Floorplan and scan targets of the placed design, with the spare registers
# off the chains, and the spare mix, ties and reach
release-check: release-place
	python3 scripts/check_floorplan $(RELEASE_BUILD)/place/$(DESIGN_NAME).def flow/config.mk --spares 'spare_*'
	python3 scripts/check_spares $(RELEASE_BUILD)/place/$(DESIGN_NAME).def $(RELEASE_SPARE_ARGS)

# Constraints and taps of the placed design
release-early: release-place
	signoff run signoff/$(DESIGN_NAME)_$(RELEASE_NAME).toml --early $(RELEASE_BUILD)/place/$(DESIGN_NAME).def \
	  --out build/signoff/$(DESIGN_NAME)-$(RELEASE_NAME).early

# The final netlist against release 2.0's RTL, and every chain flushed
release-proof: release-final
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(RELEASE_BUILD) EQUIV_DIR=build/equiv/$(DESIGN_NAME)_$(RELEASE_NAME)_final \
	  RTL_FILES="$(RELEASE_RTL_FILES)" -o $(RELEASE_BUILD)/final/$(DB)

release-flush: release-final
	scripts/scan_flush $(RELEASE_FINAL).v $(RELEASE_BUILD)/scan/chains.txt $(RELEASE_BUILD)/checks/scan

# The routed design's floorplan targets and spares, the four-state reset run
# on the patched RTL, the loop report, the injection case, and the tie nets
# of the spares, whose wires must join every pin in one piece, since
# sign-off's extraction leaves a piece of some of them apart
release-checks: release-proof release-flush
	python3 scripts/check_floorplan $(RELEASE_FINAL).def flow/config.mk --routed --spares 'spare_*'
	python3 scripts/check_spares $(RELEASE_FINAL).def $(RELEASE_SPARE_ARGS)
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(RELEASE_RTL_FILES)" XCHECK_BENCH=$(RELEASE_TREE)/tests/xcheck_tb.sv \
	  XCHECK_DIR=build/checks/xcheck_$(RELEASE_NAME)
	$(MAKE) --no-print-directory loops BUILD_DIR=$(RELEASE_BUILD) -o $(RELEASE_BUILD)/final/$(DB)
	$(MAKE) --no-print-directory inject-check INJECT_DESIGN=$(RELEASE_DESIGN)
	python3 scripts/check_net_wires $(RELEASE_FINAL).def --lef $(TECH_LEF) --net 'spare_*'

# ----------------------------------------------------------------------------
# Clock tree and hand-off
# ----------------------------------------------------------------------------

# Clock tree figures and the clock pin slew at every corner and mode, on the
# parasitics of release 2.0's own sign-off run
RELEASE_SIGNOFF_DIR = build/signoff/$(DESIGN_NAME)-$(RELEASE_NAME)

release-clock: $(RELEASE_SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory clock-tree clock-slew BUILD_DIR=$(RELEASE_BUILD) SIGNOFF_DIR=$(RELEASE_SIGNOFF_DIR)

# A make of release 2.0's views names this folder as its SIGNOFF_DIR, whose
# rule in the Makefile then stands for this one.
ifneq ($(SIGNOFF_DIR),$(RELEASE_SIGNOFF_DIR))
$(RELEASE_SIGNOFF_DIR)/report.json:
	$(MAKE) signoff
endif

# Release 2.0's views, with the spare table, from its layout and its own
# sign-off run
$(RELEASE_BUILD)/handoff/spares.csv: release-final scripts/check_spares
	@mkdir -p $(@D)
	python3 scripts/check_spares $(RELEASE_FINAL).def $(RELEASE_SPARE_ARGS) --table $@ > $(RELEASE_BUILD)/handoff/spares.log

handoff-$(RELEASE_NAME): release-final $(RELEASE_SIGNOFF_DIR)/report.json $(RELEASE_BUILD)/handoff/spares.csv
	$(MAKE) --no-print-directory handoff-views BUILD_DIR=$(RELEASE_BUILD) SIGNOFF_DIR=$(RELEASE_SIGNOFF_DIR) \
	  SPARE_TABLE=$(RELEASE_BUILD)/handoff/spares.csv -o $(RELEASE_BUILD)/final/$(DB)

# Release 2.0's final layout with its spare cells marked
release-picture: release-final $(RELEASE_BUILD)/handoff/spares.csv
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_RUN) -r flow/picture.py \
	  -rd def_file=$(RELEASE_FINAL).def -rd png_file=$(RELEASE_BUILD)/final/$(DESIGN_NAME)_2p0.png \
	  -rd spare_file=$(RELEASE_BUILD)/handoff/spares.csv > $(RELEASE_BUILD)/final/picture.log 2>&1

# The pins of release 1.2.1's final layout as place_pin commands, which
# release 2.0's floorplan runs; the file is committed and made again here
pin-places: $(LOCK_FINAL).def scripts/pin_places
	python3 scripts/pin_places $(LOCK_FINAL).def > flow/pins_1p2p1.tcl

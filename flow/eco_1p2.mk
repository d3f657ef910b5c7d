# ----------------------------------------------------------------------------
# eco_1p2.mk : release 1.2 spare cells on the routed layout of release 1.1
# ----------------------------------------------------------------------------

# Release 1.1's final database is the start, read here and never rebuilt.
SPARE_NAME       = 1p2
SPARE_BUILD     ?= build/$(DESIGN_NAME)_$(SPARE_NAME)
SPARE_START      = $(ECO_BUILD)/final
SPARE_START_FILES = $(SPARE_START)/$(DB) $(SPARE_START)/$(DESIGN_NAME)_final.spef \
                   $(SPARE_START)/$(DESIGN_NAME)_final.def
SPARE_FINAL      = $(SPARE_BUILD)/final/$(DESIGN_NAME)_final
SPARE_REPORTS    = $(SPARE_BUILD)/eco/reports

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Cells of one cluster, as cell and count, derived in the specification
# from the cells that release 1.1's ECO added
export SPARE_MIX = \
  sg13g2_sdfrbpq_1 2 \
  sg13g2_nand2_1   3 \
  sg13g2_nor2_1    1 \
  sg13g2_a21oi_1   1 \
  sg13g2_o21ai_1   1 \
  sg13g2_a22oi_1   2 \
  sg13g2_mux2_1    1 \
  sg13g2_xor2_1    1 \
  sg13g2_xnor2_1   1 \
  sg13g2_inv_1     1 \
  sg13g2_inv_4     1 \
  sg13g2_buf_1     1 \
  sg13g2_buf_4     1
export SPARE_REGISTER    = sg13g2_sdfrbpq_1

# Ties: the register's reset high, every other input low, the register's
# clock too, so that the clock tree stays as it is
export SPARE_TIE_LOW     = sg13g2_tielo
export SPARE_TIE_HIGH    = sg13g2_tiehi
export SPARE_HIGH_PINS   = RESET_B

# Sites on a checkerboard of this pitch lie within it of every point; the
# 20 um below the reach are for the spread of a cluster in its window.
# The control port and the margin unit get a second board with twice the
# sites in an area.
export SPARE_PITCH       = 130
export SPARE_DENSE_PITCH = 92
export SPARE_REACH       = 150
export SPARE_DENSE_UNITS = u_control.* u_compute.u_margin.*

# A pin under a Metal2 track that a wire of release 1.1 takes has no
# access, and the router moves that wire. Such a pin counts as this many
# um of distance when a cell other than a register is placed. Run 22 moved
# 1,463 neighbouring nets with no such cost, 367 with it.
export SPARE_BLOCKED_PIN_COST = 40

# Tie nets are routed on the two lowest routing layers.
export SPARE_TIE_LAYERS  = Metal2-Metal3

SPARE_SETTINGS = SPARE_MIX SPARE_REGISTER SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_HIGH_PINS \
  SPARE_PITCH SPARE_DENSE_PITCH SPARE_REACH SPARE_DENSE_UNITS SPARE_BLOCKED_PIN_COST SPARE_TIE_LAYERS \
  TIE_FANOUT MACRO_PLACE_HALO FILL_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS

.PHONY: eco-$(SPARE_NAME) eco-$(SPARE_NAME)-check spare-check spare-checks handoff-$(SPARE_NAME)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(SPARE_BUILD)/eco/inputs.sha256: FORCE flow/eco_spares.tcl flow/eco_common.tcl flow/spare_common.tcl $(FLOW_COMMON) $(ALL_SDC) | $(SPARE_START)/$(DB)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(SPARE_START_FILES); \
	   $(foreach setting,COMMON_SETTINGS $(COMMON_SETTINGS) $(SPARE_SETTINGS),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_BUILD)/eco/$(DB): $(SPARE_BUILD)/eco/inputs.sha256
	BUILD_DIR=$(SPARE_BUILD) SPARE_START_DIR=$(SPARE_START) \
	  $(PNR_RUN) flow/eco_spares.tcl > $(SPARE_BUILD)/eco/eco.log 2>&1 \
	  || { tail -n 5 $(SPARE_BUILD)/eco/eco.log; exit 1; }

# The final database, DEF, netlist and parasitics, as for release 1.0; the
# scan chains are release 1.1's.
$(SPARE_BUILD)/final/$(DB): $(SPARE_BUILD)/eco/$(DB) flow/finish.tcl
	@mkdir -p $(@D) $(SPARE_BUILD)/scan
	cp $(ECO_BUILD)/scan/chains.txt $(SPARE_BUILD)/scan/chains.txt
	BUILD_DIR=$(SPARE_BUILD) $(PNR_RUN) flow/finish.tcl > $(SPARE_BUILD)/final/final.log 2>&1 \
	  || { tail -n 5 $(SPARE_BUILD)/final/final.log; exit 1; }

$(SPARE_FINAL).gds: $(SPARE_BUILD)/final/$(DB) flow/def2gds.py
	$(KLAYOUT_RUN) -r flow/def2gds.py -rd def_file=$(SPARE_FINAL).def -rd gds_file=$@ \
	  > $(SPARE_BUILD)/final/gds.log 2>&1

eco-$(SPARE_NAME): $(SPARE_FINAL).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The spares of the final layout against the specification's rules, with
# the best reach that the free rows of the start allow
spare-check: eco-$(SPARE_NAME)
	python3 scripts/check_spares $(SPARE_FINAL).def flow/eco_1p2.mk flow/config.mk \
	  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(ECO_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --pending signoff/pending --start $(SPARE_START)/$(DESIGN_NAME)_final.def

# The spare check, the scan flush on release 1.1's chains, and the proof of
# the final netlist against the patched RTL of release 1.1
eco-$(SPARE_NAME)-check: spare-check
	scripts/scan_flush $(SPARE_FINAL).v $(SPARE_BUILD)/scan/chains.txt $(SPARE_BUILD)/checks/scan
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(SPARE_BUILD) EQUIV_DIR=build/equiv/$(DESIGN_NAME)_$(SPARE_NAME) \
	  RTL_FILES="$(ECO_RTL_FILES)" -o $(SPARE_BUILD)/final/$(DB)

# Release 1.2's floorplan and scan targets, with the spare registers off
# the chains, and its loop slack
spare-checks: eco-$(SPARE_NAME)-check
	python3 scripts/check_floorplan $(SPARE_FINAL).def flow/config.mk --routed --spares 'spare_*'
	$(MAKE) --no-print-directory loops BUILD_DIR=$(SPARE_BUILD) -o $(SPARE_BUILD)/final/$(DB)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Release 1.2's views come from its layout and its own sign-off run, through
# the rules of release 1.0, with the table of the spare cells beside them.
SPARE_SIGNOFF_DIR = build/signoff/$(DESIGN_NAME)-$(SPARE_NAME)

$(SPARE_SIGNOFF_DIR)/report.json:
	$(MAKE) signoff-releases

$(SPARE_BUILD)/handoff/spares.csv: $(SPARE_FINAL).gds scripts/check_spares flow/eco_1p2.mk
	@mkdir -p $(@D)
	python3 scripts/check_spares $(SPARE_FINAL).def flow/eco_1p2.mk flow/config.mk \
	  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(ECO_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --pending signoff/pending --table $@ > $(SPARE_BUILD)/handoff/spares.log

handoff-$(SPARE_NAME): eco-$(SPARE_NAME) $(SPARE_SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory handoff-views BUILD_DIR=$(SPARE_BUILD) SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) \
	  SPARE_TABLE=$(SPARE_BUILD)/handoff/spares.csv -o $(SPARE_BUILD)/final/$(DB)

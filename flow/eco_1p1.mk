# ----------------------------------------------------------------------------
# eco_1p1.mk : release 1.1 as a functional ECO on the routed layout
# ----------------------------------------------------------------------------

# Release 1.0's final database is the start. It is read here and never
# rebuilt, so build/$(DESIGN_NAME) stays as it was signed off.
ECO_START_DIR   = build/$(DESIGN_NAME)/final
ECO_START_SYNTH = build/$(DESIGN_NAME)/synth/$(DESIGN_NAME)_synth.v
ECO_START_FILES = $(ECO_START_DIR)/$(DB) $(ECO_START_DIR)/$(DESIGN_NAME)_final.v \
                  $(ECO_START_DIR)/$(DESIGN_NAME)_final.spef $(ECO_START_SYNTH)
ECO_CONES_DIR   = $(ECO_BUILD)/cones
ECO_EDITS       = $(ECO_CONES_DIR)/edits.tcl
ECO_FINAL       = $(ECO_BUILD)/final/$(DESIGN_NAME)_final
ECO_PLATFORM    = $(FLOW_HOME)/platforms/$(PLATFORM)

# Leaf buffers that the new clock sinks may need, of the tree's most common
# leaf type
export ECO_CLOCK_BUFFER      = sg13g2_buf_2
# Buffer beside a tree net that feeds a new leaf buffer over a long wire
export ECO_CLOCK_FEED_BUFFER = sg13g2_buf_4

# Slew at the loads of every clock net that the ECO makes or loads, at the
# typical corner. Sign-off allows 150 ps at the clock pins there, and its
# extraction reads about 2% more than the flow's on such nets, so the
# target keeps a tenth of the limit in hand.
export ECO_CLOCK_SLEW_TARGET = 0.135

ECO_1P1_SETTINGS = ECO_CLOCK_BUFFER ECO_CLOCK_FEED_BUFFER ECO_CLOCK_SLEW_TARGET ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
  DESIGN_REPAIR_MARGIN DONT_USE_CELLS FILL_CELLS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  MACRO_PLACE_HALO SCAN_CHAINS SCAN_BALANCE_PCT \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS ANTENNA_CELL

.PHONY: eco-1p1 eco-1p1-check eco-1p1-flush eco-1p1-proof

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The changed registers' cones, from the two synthesis netlists and the
# netlist of the start
$(ECO_CONES_DIR)/inputs.sha256: FORCE scripts/eco_cones | eco-synth
	@mkdir -p $(@D)
	@sha256sum scripts/eco_cones $(ECO_NETLIST) $(ECO_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_EDITS): $(ECO_CONES_DIR)/inputs.sha256
	python3 scripts/eco_cones --old $(ECO_START_SYNTH) --new $(ECO_NETLIST) \
	  --routed $(ECO_START_DIR)/$(DESIGN_NAME)_final.v \
	  --lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(ECO_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --liberty $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --edits $@ --report $(ECO_CONES_DIR)/cones.txt --work $(ECO_CONES_DIR) \
	  > $(ECO_CONES_DIR)/cones.log 2>&1 || { tail -n 5 $(ECO_CONES_DIR)/cones.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(ECO_BUILD)/eco/inputs.sha256: FORCE $(ECO_EDITS) flow/eco_trip.tcl flow/eco_common.tcl $(FLOW_COMMON) $(ALL_SDC)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_START_FILES); \
	   $(foreach setting,COMMON_SETTINGS $(COMMON_SETTINGS) $(ECO_1P1_SETTINGS),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco/$(DB): $(ECO_BUILD)/eco/inputs.sha256
	BUILD_DIR=$(ECO_BUILD) ECO_START_DIR=$(ECO_START_DIR) ECO_EDITS=$(ECO_EDITS) \
	  $(PNR_RUN) flow/eco_trip.tcl > $(ECO_BUILD)/eco/eco.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/eco/eco.log; exit 1; }

# The final database, DEF, netlist and parasitics, as for release 1.0
$(ECO_BUILD)/final/$(DB): $(ECO_BUILD)/eco/$(DB) flow/finish.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) flow/finish.tcl > $(ECO_BUILD)/final/final.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/final/final.log; exit 1; }

$(ECO_FINAL).gds: $(ECO_BUILD)/final/$(DB) flow/def2gds.py
	$(KLAYOUT_RUN) -r flow/def2gds.py -rd def_file=$(ECO_FINAL).def -rd gds_file=$@ \
	  > $(ECO_BUILD)/final/gds.log 2>&1

eco-1p1: $(ECO_FINAL).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The scan flush on the new netlist and chains, and the proof of the final
# netlist against the patched RTL, side by side under make -j. The proof's
# make call must not rebuild the layout stages of $(ECO_BUILD), which come
# from this file alone, so the final database is given as old.
eco-1p1-check: eco-1p1-flush eco-1p1-proof

eco-1p1-flush: eco-1p1
	scripts/scan_flush $(ECO_FINAL).v $(ECO_BUILD)/scan/chains.txt $(ECO_BUILD)/checks/scan

eco-1p1-proof: eco-1p1
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(ECO_BUILD) EQUIV_DIR=build/equiv/$(DESIGN_NAME)_$(ECO_NAME) \
	  RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_BUILD)/final/$(DB)

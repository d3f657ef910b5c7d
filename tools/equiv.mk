# ----------------------------------------------------------------------------
# equiv.mk : equivalence of the final netlist and the RTL
# ----------------------------------------------------------------------------

EQUIV_TOOL     = eqcheck
EQUIV_REF      = gatesyn ref
EQUIV_JOB      = tools/equiv/sarm.yaml
EQUIV_DIR     ?= build/equiv/$(DESIGN_NAME)
EQUIV_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN_NAME)_final.v

EQUIV_CELL_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib

# Output ports that both sides leave out
EQUIV_DROP          ?= scan_out

# Registers that a proof leaves out, cut to inputs common to both designs;
# none unless a release names its list. Release 2.0 against release 1.2.1:
EQUIV_CUTS          ?=
RELEASE_EQUIV_CUTS   = tools/equiv/sarm_2p0_cuts.txt

.PHONY: equiv

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder and reads its inputs from in/.
# The scan outputs are tied low in the RTL and carry the chains in the
# final netlist, so both sides leave them out. EQUIV_CUTS turns the registers of
# its list into inputs of both sides, a golden register and its candidate
# taking the same input.
equiv: $(BUILD_DIR)/final/$(DB) tools/equiv.mk $(EQUIV_JOB) tools/equiv/drop_ports.py tools/equiv/cut_registers.py $(EQUIV_CUTS)
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top $(DESIGN_NAME) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) \
	  $(addprefix --remove-port ,$(EQUIV_DROP)) --threads $(NUM_CORES) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/equiv/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_DROP)
	$(if $(EQUIV_CUTS),python3 tools/equiv/cut_registers.py $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v $(EQUIV_CUTS) --side golden)
	$(if $(EQUIV_CUTS),python3 tools/equiv/cut_registers.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v $(EQUIV_CUTS) --side candidate)
	sed -e "s|@CELL_LIB@|$$(realpath -e $(EQUIV_CELL_LIB))|" \
	    -e "s|@SRAM_LIB@|$$(realpath -e $(EQUIV_SRAM_LIB))|" \
	    -e 's|@THREADS@|$(NUM_CORES)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath -e $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 5 eqcheck.out; exit 1; }
	grep 'Verdict:' $(EQUIV_DIR)/eqcheck.out

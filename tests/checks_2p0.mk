# ----------------------------------------------------------------------------
# checks_2p0.mk : release 2.0's mend tests on the RTL before and after
# ----------------------------------------------------------------------------

.PHONY: mend-check mend-miss

MEND_SEED    ?= 1
MEND_THREADS ?= 2

# Arguments: bench, design description. The log's folder is named after the
# bench and the folder of the description.
MEND_DIR   = build/checks/$(1)_$(notdir $(patsubst %/,%,$(dir $(2))))

# File list: a description's RTL, the SRAM models, the clock gate and a bench
MEND_FILES = python3 -c 'import json, os, sys; print("\n".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' $(2); \
  printf '%s\n' $(SRAM_MODELS) $(abspath sim/sg13g2_slgcp_1.sv tests/$(1)_tb.sv)

# The simulator's run of one bench, its exit status kept. Arguments: bench,
# design description.
MEND_RUN = rm -f $(call MEND_DIR,$(1),$(2))/$(1).f $(call MEND_DIR,$(1),$(2))/$(1).log && \
  mkdir -p $(call MEND_DIR,$(1),$(2)) && \
  { $(call MEND_FILES,$(1),$(2)); } > $(call MEND_DIR,$(1),$(2))/$(1).f && \
  $(call FOUR_STATE_SIM_THREADS,$(call MEND_DIR,$(1),$(2))/$(1).f,$(1)_tb,$(MEND_SEED),$(MEND_THREADS)) \
    > $(call MEND_DIR,$(1),$(2))/$(1).log 2>&1

MEND_LOG = $(call MEND_DIR,$(1),$(2))/$(1).log

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# A double error in a running sum counts once in ECC_UNCORRECTED (interface
# specification, section 4.4), and a coefficient write held by the full
# write buffer is dropped by a fabric reset, while the access in the first
# cycle after the release gets the wait states of a register access
# (section 6).
mend-check: $(RELEASE_DESIGN)
	$(call MEND_RUN,ecc_write_back,$(RELEASE_DESIGN)) \
	  || { tail -n 30 $(call MEND_LOG,ecc_write_back,$(RELEASE_DESIGN)); exit 1; }
	grep -x 'ecc_write_back: PASS' $(call MEND_LOG,ecc_write_back,$(RELEASE_DESIGN))
	$(call MEND_RUN,fabric_drop,$(RELEASE_DESIGN)) \
	  || { tail -n 30 $(call MEND_LOG,fabric_drop,$(RELEASE_DESIGN)); exit 1; }
	grep -x 'fabric_drop: PASS' $(call MEND_LOG,fabric_drop,$(RELEASE_DESIGN))

# ----------------------------------------------------------------------------
# Release 2.0 before the mend
# ----------------------------------------------------------------------------

# Before the mend a word with two bits in error that is only read is counted
# at every read (interface specification, section 4.4), and the held write
# is still performed once the buffer frees, with the first access after the
# release waiting for it (section 6). Each bench must fail there on these
# checks alone and run to its end.
MEND_ECC_MISS   = FAIL: ECC_UNCORRECTED [0-9]+ for one double error in S10, 1 expected$$
MEND_WAITS_MISS = FAIL: SHIFT read after the fabric reset took [0-9]+ wait states, bound 7$$
MEND_WRITE_MISS = FAIL: coefficient [0-9]+,[0-9]+ after the dropped write reads [0-9a-f]{8} with error 0, [0-9a-f]{8} expected$$

mend-miss: $(RELEASE_PRIOR_DESIGN)
	if $(call MEND_RUN,ecc_write_back,$(RELEASE_PRIOR_DESIGN)); then \
	  echo "mend-miss: ecc_write_back passed on release 2.0 before the mend"; exit 1; fi
	grep -E '^ecc_write_back: case 1 $(MEND_ECC_MISS)' $(call MEND_LOG,ecc_write_back,$(RELEASE_PRIOR_DESIGN))
	! grep -E '^ecc_write_back: case [0-9]+ FAIL: ' $(call MEND_LOG,ecc_write_back,$(RELEASE_PRIOR_DESIGN)) \
	  | grep -v -E ' $(MEND_ECC_MISS)'
	grep -E 'ecc_write_back: FAIL, [0-9]+ checks? failed$$' $(call MEND_LOG,ecc_write_back,$(RELEASE_PRIOR_DESIGN))
	if $(call MEND_RUN,fabric_drop,$(RELEASE_PRIOR_DESIGN)); then \
	  echo "mend-miss: fabric_drop passed on release 2.0 before the mend"; exit 1; fi
	grep -E '^fabric_drop: case 1 $(MEND_WAITS_MISS)' $(call MEND_LOG,fabric_drop,$(RELEASE_PRIOR_DESIGN))
	grep -E '^fabric_drop: case 1 $(MEND_WRITE_MISS)' $(call MEND_LOG,fabric_drop,$(RELEASE_PRIOR_DESIGN))
	! grep -E '^fabric_drop: case [0-9]+ FAIL: ' $(call MEND_LOG,fabric_drop,$(RELEASE_PRIOR_DESIGN)) \
	  | grep -v -E ' $(MEND_WAITS_MISS)| $(MEND_WRITE_MISS)'
	grep -E 'fabric_drop: FAIL, [0-9]+ checks? failed$$' $(call MEND_LOG,fabric_drop,$(RELEASE_PRIOR_DESIGN))

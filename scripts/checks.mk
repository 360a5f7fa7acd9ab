# ============================================================================
# checks.mk : flat timing and coverage targets
# ============================================================================
# Included from the top Makefile, whose THREADS it uses.

CHECKS_BUILD ?= build/checks

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
FLAT_PARTITION_NETLIST ?= build/partition/final.v
FLAT_PARTITION_SPEF    ?= build/partition/final.spef
FLAT_ENGINE_NETLIST    ?= build/engine/final.v
FLAT_ENGINE_SPEF       ?= build/engine/final.spef
FLAT_MODES             ?= func scan_shift
FLAT_CORNERS           ?= slow fast
FLAT_OUT               ?= $(CHECKS_BUILD)/flat_timing

# Every mode and corner is run before the target fails, so that one report
# shows all four verdicts.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_OUT)/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	      sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E "^FLAT TIMING (PASS|FAIL)" $$log || echo "FLAT TIMING FAIL: no verdict in $$log"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Line and branch coverage of the RTL is a sign-off check, so this target runs
# that check alone and keeps no threshold of its own.
COVERAGE_OUT ?= $(CHECKS_BUILD)/coverage

.PHONY: coverage
coverage:
	signoff run signoff/engine.toml --only coverage -j $(THREADS) --out $(COVERAGE_OUT)

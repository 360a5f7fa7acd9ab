# ============================================================================
# Makefile : Muscari-RSE build and sign-off by level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all ci validate lock FORCE
all: partition-place

# ----------------------------------------------------------------------------
# Content digests
# ----------------------------------------------------------------------------
# A stage depends on the digest of its inputs, which is rewritten only when
# their content or settings change, so a new date alone rebuilds nothing.
# $(call digest,FILES,SETTINGS)
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# ============================================================================
# Partition
# ============================================================================
PARTITION_BUILD    ?= build/partition
PARTITION_RTL      ?= $(sort $(wildcard rtl/partition/*.sv))
PARTITION_WRAPPERS := rtl/mem/rse_clock_gate.sv rtl/mem/rse_key_sram.sv rtl/mem/rse_score_sram.sv
PARTITION_VT       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/partition/config.mk)
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PARTITION_ORFS      = $(PARTITION_BUILD)/orfs/results/asap7/partition/base
PARTITION_STAGE     = STAGE_BUILD=$(PARTITION_BUILD) ASAP7_USE_VT="$(PARTITION_VT)" \
                      DONT_USE_CELLS="$(PARTITION_DONT_USE)"
PARTITION_COMMON    = flow/common/kit.tcl flow/partition/partition_func.sdc

PB := $(PARTITION_BUILD)

.PHONY: partition-synth partition-floorplan partition-pdn partition-scan partition-place
.PHONY: partition-check partition-early partition-validate
partition-synth:     $(PB)/synth.v
partition-floorplan: $(PB)/floorplan.odb
partition-pdn:       $(PB)/pdn.odb
partition-scan:      $(PB)/scan.odb
partition-place:     $(PB)/placed.odb

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# DONT_USE_CELLS goes on make's command line, because the platform sets it
# afterwards. DFFHQx4 is barred, since it has no scan twin.
$(PB)/synth.sha256: FORCE
	$(call digest,flow/partition/config.mk rtl/rse_pkg.sv $(PARTITION_WRAPPERS) $(PARTITION_RTL),$(PARTITION_DONT_USE))

$(PB)/synth.v: $(PB)/synth.sha256
	rm -rf $(PB)/orfs
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/partition/config.mk \
	  WORK_HOME=$(CURDIR)/$(PB)/orfs \
	  PARTITION_RTL="$(abspath $(PARTITION_RTL))" \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
	  do-yosys-canonicalize do-yosys > $(PB)/synth.log 2>&1
	cp $(PARTITION_ORFS)/1_2_yosys.v $@
	grep -E "Chip area|cells$$" $(PB)/orfs/reports/asap7/partition/base/synth_stat.txt | tail -2

# ----------------------------------------------------------------------------
# Floorplan, grid and scan swap
# ----------------------------------------------------------------------------
$(PB)/floorplan.sha256: $(PB)/synth.v FORCE
	$(call digest,$< flow/partition/floorplan.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/floorplan.odb: $(PB)/floorplan.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/floorplan.tcl > $(PB)/floorplan.log 2>&1

$(PB)/pdn.sha256: $(PB)/floorplan.odb FORCE
	$(call digest,$< flow/partition/pdn.tcl $(PARTITION_COMMON),$(PARTITION_VT))

$(PB)/pdn.odb: $(PB)/pdn.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/pdn.tcl > $(PB)/pdn.log 2>&1

$(PB)/scan.sha256: $(PB)/pdn.odb FORCE
	$(call digest,$< flow/partition/scan_swap.tcl $(PARTITION_COMMON),$(PARTITION_VT))

$(PB)/scan.odb: $(PB)/scan.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/scan_swap.tcl > $(PB)/scan.log 2>&1

# ----------------------------------------------------------------------------
# Placement, scan stitching and repair
# ----------------------------------------------------------------------------
$(PB)/placed.sha256: $(PB)/scan.odb FORCE
	$(call digest,$< flow/partition/place.tcl flow/partition/scan_stitch.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/placed.odb: $(PB)/placed.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/place.tcl > $(PB)/place.log 2>&1
	grep -A3 -E "^(worst slack|tns)" $(PB)/place.log | head -12

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
.PHONY: partition-cts partition-groute partition-route partition-eco partition-eco2 partition-eco3 partition-eco4 partition-eco5 partition-eco6 partition-eco7 partition-eco8 partition-eco9 partition-eco10 partition-eco11 partition-eco12 partition-eco13 partition-eco14 partition-final
partition-cts:   $(PB)/cts.odb
partition-groute: $(PB)/global_route.odb
partition-route: $(PB)/routed.odb
partition-eco:   $(PB)/eco.odb
partition-eco2:  $(PB)/eco2.odb
partition-eco3:  $(PB)/eco3.odb
partition-eco4:  $(PB)/eco4.odb
partition-eco5:  $(PB)/eco5.odb
partition-eco6:  $(PB)/eco6.odb
partition-eco7:  $(PB)/eco7.odb
partition-eco8:  $(PB)/eco8.odb
partition-eco9:  $(PB)/eco9.odb
partition-eco10: $(PB)/eco10.odb
partition-eco11: $(PB)/eco11.odb
partition-eco12: $(PB)/eco12.odb
partition-eco13: $(PB)/eco13.odb
partition-eco14: $(PB)/eco14.odb
partition-final: $(PB)/final.odb

$(PB)/cts.sha256: $(PB)/placed.odb FORCE
	$(call digest,$< flow/partition/cts.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/cts.odb: $(PB)/cts.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/cts.tcl > $(PB)/cts.log 2>&1
	grep -A3 -E "^(worst slack|tns)" $(PB)/cts.log | tail -6

$(PB)/global_route.sha256: $(PB)/cts.odb FORCE
	$(call digest,$< flow/partition/route.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/global_route.odb $(PB)/route.guide &: $(PB)/global_route.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/route.tcl > $(PB)/route.log 2>&1
	grep -A3 -E "^(worst slack|tns)|^route:" $(PB)/route.log | tail -12

$(PB)/routed.sha256: $(PB)/global_route.odb FORCE
	$(call digest,$< $(PB)/route.guide flow/partition/droute.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/routed.odb $(PB)/routed.spef &: $(PB)/routed.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/droute.tcl > $(PB)/droute.log 2>&1
	grep -E "^(worst slack|tns)|violations" $(PB)/droute.log | tail -8

$(PB)/eco.sha256: $(PB)/routed.odb FORCE
	$(call digest,$< $(PB)/routed.spef $(PB)/reports/route_drc.rpt flow/partition/eco.tcl flow/partition/eco_route.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco.odb: $(PB)/eco.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/eco.tcl > $(PB)/eco.log 2>&1
	grep -A3 -E "^eco:" $(PB)/eco.log | tail -12

# The second round reads the first round's SPEF and the synthesised
# netlist, whose register names it keeps.
$(PB)/eco2.sha256: $(PB)/eco.odb $(PB)/synth.v FORCE
	$(call digest,$< $(PB)/eco.spef $(PB)/synth.v flow/partition/eco2.tcl flow/partition/eco_route.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco2.odb: $(PB)/eco2.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/eco2.tcl > $(PB)/eco2.log 2>&1
	grep -A3 -E "^eco2?:" $(PB)/eco2.log | tail -12

# The third round swaps thresholds only, so the routed wires stay as they are.
# Its SPEF is a copy that keeps the older date, so it is touched afterwards.
$(PB)/eco3.sha256: $(PB)/eco2.odb FORCE
	$(call digest,$< $(PB)/eco2.spef flow/partition/eco3.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco3.odb $(PB)/eco3.spef &: $(PB)/eco3.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/eco3.tcl > $(PB)/eco3.log 2>&1
	touch $(PB)/eco3.spef
	grep -A3 -E "^eco3:" $(PB)/eco3.log | tail -12

# The fourth round gives a long clock net a second driver, and routes it
$(PB)/eco4.sha256: $(PB)/eco3.odb FORCE
	$(call digest,$< $(PB)/eco3.spef flow/partition/eco4.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco4.odb $(PB)/eco4.spef &: $(PB)/eco4.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/eco4.tcl > $(PB)/eco4.log 2>&1
	touch $(PB)/eco4.spef
	grep -A3 -E "^eco4:" $(PB)/eco4.log | tail -8

# The fifth round splits any clock net still over the slew limit and
# repairs the last hold misses on the short branches of their paths
$(PB)/eco5.sha256: $(PB)/eco4.odb FORCE
	$(call digest,$< $(PB)/eco4.spef flow/partition/eco5.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco5.odb $(PB)/eco5.spef &: $(PB)/eco5.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/eco5.tcl > $(PB)/eco5.log 2>&1
	grep -A3 -E "^eco5:" $(PB)/eco5.log | tail -8

# The sixth round reads the parasitics ahead of the SDC, as sign-off does,
# and repairs the port hold paths that the earlier rounds timed optimistic
$(PB)/eco6.sha256: $(PB)/eco5.odb FORCE
	$(call digest,$< $(PB)/eco5.spef flow/partition/eco6.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco6.odb $(PB)/eco6.spef &: $(PB)/eco6.sha256
	$(PARTITION_STAGE) $(OPENROAD) flow/partition/eco6.tcl > $(PB)/eco6.log 2>&1
	grep -A3 -E "^eco6:" $(PB)/eco6.log | tail -12

# The seventh round moves the drivers of clock nets still over the slew
# limit at TT to their registers, the eighth repairs hold at every corner
# with sign-off's port reference, and the ninth swaps thresholds on the
# setup paths that the hold buffers left failing, with no rerouting. The
# three read ECO_FROM and write ECO_TO.
$(PB)/eco7.sha256: $(PB)/eco6.odb FORCE
	$(call digest,$< $(PB)/eco6.spef flow/partition/eco_clock.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco7.odb $(PB)/eco7.spef &: $(PB)/eco7.sha256
	ECO_FROM=eco6 ECO_TO=eco7 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_clock.tcl > $(PB)/eco7.log 2>&1
	touch $(PB)/eco7.spef
	grep -A3 -E "^eco7:" $(PB)/eco7.log | tail -12

$(PB)/eco8.sha256: $(PB)/eco7.odb FORCE
	$(call digest,$< $(PB)/eco7.spef flow/partition/eco_hold.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco8.odb $(PB)/eco8.spef &: $(PB)/eco8.sha256
	ECO_FROM=eco7 ECO_TO=eco8 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_hold.tcl > $(PB)/eco8.log 2>&1
	grep -A3 -E "^eco8:" $(PB)/eco8.log | tail -12

$(PB)/eco9.sha256: $(PB)/eco8.odb FORCE
	$(call digest,$< $(PB)/eco8.spef flow/partition/eco_swap.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco9.odb $(PB)/eco9.spef &: $(PB)/eco9.sha256
	ECO_FROM=eco8 ECO_TO=eco9 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_swap.tcl > $(PB)/eco9.log 2>&1
	touch $(PB)/eco9.spef
	grep -A3 -E "^eco9:" $(PB)/eco9.log | tail -12

# The tenth round repairs the data-pin slews that sign-off found over
# Liberty's limit, the eleventh repairs hold at all three corners, and the
# twelfth swaps thresholds again
$(PB)/eco10.sha256: $(PB)/eco9.odb FORCE
	$(call digest,$< $(PB)/eco9.spef flow/partition/eco_slew.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco10.odb $(PB)/eco10.spef &: $(PB)/eco10.sha256
	ECO_FROM=eco9 ECO_TO=eco10 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_slew.tcl > $(PB)/eco10.log 2>&1
	grep -A3 -E "^eco10:" $(PB)/eco10.log | tail -12

$(PB)/eco11.sha256: $(PB)/eco10.odb FORCE
	$(call digest,$< $(PB)/eco10.spef flow/partition/eco_hold_corners.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco11.odb $(PB)/eco11.spef &: $(PB)/eco11.sha256
	ECO_FROM=eco10 ECO_TO=eco11 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_hold_corners.tcl > $(PB)/eco11.log 2>&1
	grep -A3 -E "^eco11:" $(PB)/eco11.log | tail -12

$(PB)/eco12.sha256: $(PB)/eco11.odb FORCE
	$(call digest,$< $(PB)/eco11.spef flow/partition/eco_swap.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco12.odb $(PB)/eco12.spef &: $(PB)/eco12.sha256
	ECO_FROM=eco11 ECO_TO=eco12 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_swap.tcl > $(PB)/eco12.log 2>&1
	touch $(PB)/eco12.spef
	grep -A3 -E "^eco12:" $(PB)/eco12.log | tail -12

# The thirteenth round puts the far loads of nets whose far pins break the
# slew limit behind a buffer, and the fourteenth swaps thresholds again
$(PB)/eco13.sha256: $(PB)/eco12.odb FORCE
	$(call digest,$< $(PB)/eco12.spef flow/partition/eco_split.tcl flow/partition/eco_route.tcl flow/partition/eco_restart.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco13.odb $(PB)/eco13.spef &: $(PB)/eco13.sha256
	ECO_FROM=eco12 ECO_TO=eco13 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_split.tcl > $(PB)/eco13.log 2>&1
	grep -A3 -E "^eco13:" $(PB)/eco13.log | tail -12

$(PB)/eco14.sha256: $(PB)/eco13.odb FORCE
	$(call digest,$< $(PB)/eco13.spef flow/partition/eco_swap.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_DONT_USE))

$(PB)/eco14.odb $(PB)/eco14.spef &: $(PB)/eco14.sha256
	ECO_FROM=eco13 ECO_TO=eco14 $(PARTITION_STAGE) $(OPENROAD) flow/partition/eco_swap.tcl > $(PB)/eco14.log 2>&1
	touch $(PB)/eco14.spef
	grep -A3 -E "^eco14:" $(PB)/eco14.log | tail -12

# The finish stage opens the last round's database, FINISH_FROM
PARTITION_FINISH_FROM = eco14
$(PB)/final.sha256: $(PB)/$(PARTITION_FINISH_FROM).odb FORCE
	$(call digest,$< flow/partition/finish.tcl $(PARTITION_COMMON),$(PARTITION_VT))

$(PB)/final.odb $(PB)/final.def $(PB)/final.gds $(PB)/final.v $(PB)/final.spef &: $(PB)/final.sha256
	FINISH_FROM=$(PARTITION_FINISH_FROM) $(PARTITION_STAGE) $(OPENROAD) flow/partition/finish.tcl > $(PB)/finish.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
partition-check: $(PB)/placed.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

partition-early: $(PB)/placed.odb
	signoff run signoff/partition.toml --early $< --out build/signoff_early_partition

partition-validate:
	signoff validate signoff/partition.limits.toml
	signoff validate signoff/partition.toml


# ----------------------------------------------------------------------------
# Views for the engine
# ----------------------------------------------------------------------------
# Abstract and one timing view a corner, each corner in a session of its own.
PARTITION_VIEW_STAGE ?= placed

$(PB)/views.sha256: $(PB)/$(PARTITION_VIEW_STAGE).odb FORCE
	$(call digest,$< flow/partition/views.tcl $(PARTITION_COMMON),$(PARTITION_VT) $(PARTITION_VIEW_STAGE))

$(PB)/rse_partition_slow.lib $(PB)/rse_partition.lef &: $(PB)/views.sha256
	VIEW_STAGE=$(PARTITION_VIEW_STAGE) VIEW_CORNER=slow $(PARTITION_STAGE) $(OPENROAD) flow/partition/views.tcl > $(PB)/views_slow.log 2>&1

$(PB)/rse_partition_fast.lib: $(PB)/views.sha256
	VIEW_STAGE=$(PARTITION_VIEW_STAGE) VIEW_CORNER=fast $(PARTITION_STAGE) $(OPENROAD) flow/partition/views.tcl > $(PB)/views_fast.log 2>&1

$(PB)/rse_partition_typical.lib: $(PB)/views.sha256
	VIEW_STAGE=$(PARTITION_VIEW_STAGE) VIEW_CORNER=typical $(PARTITION_STAGE) $(OPENROAD) flow/partition/views.tcl > $(PB)/views_typical.log 2>&1

.PHONY: partition-views
partition-views: $(PB)/rse_partition_slow.lib $(PB)/rse_partition_typical.lib $(PB)/rse_partition_fast.lib $(PB)/rse_partition.lef

# ----------------------------------------------------------------------------
# Constraints for integration
# ----------------------------------------------------------------------------
# One session a mode, on the database that the views come from
PARTITION_SDC_SPEF = $(if $(filter routed final,$(PARTITION_VIEW_STAGE)),$(PB)/$(PARTITION_VIEW_STAGE).spef)

$(PB)/handoff_sdc.sha256: $(PB)/$(PARTITION_VIEW_STAGE).odb $(PARTITION_SDC_SPEF) FORCE
	$(call digest,$< $(PARTITION_SDC_SPEF) flow/common/handoff_sdc.tcl $(PARTITION_COMMON) flow/partition/partition_scan_shift.sdc,$(PARTITION_VT) $(PARTITION_VIEW_STAGE))

$(PB)/rse_partition_%.sdc: $(PB)/handoff_sdc.sha256
	HANDOFF_LEVEL=partition HANDOFF_MODE=$* HANDOFF_STAGE=$(PARTITION_VIEW_STAGE) $(PARTITION_STAGE) \
	  $(OPENROAD) flow/common/handoff_sdc.tcl > $(PB)/handoff_sdc_$*.log 2>&1

.PHONY: partition-sdc
partition-sdc: $(PB)/rse_partition_func.sdc $(PB)/rse_partition_scan_shift.sdc

# ============================================================================
# Engine
# ============================================================================
include flow/engine/engine.mk
include scripts/checks.mk

.PHONY: engine-validate
engine-validate:
	signoff validate signoff/engine.limits.toml
	signoff validate signoff/engine.toml

# ============================================================================
# Project
# ============================================================================
validate: partition-validate engine-validate

.PHONY: model
model:
	$(MAKE) -C model

lock:
	signoff lock

.PHONY: ci
ci:
	bash scripts/ci.sh

# Equivalence checks of the mutants that the testbench leaves, outside CI
.PHONY: formal
formal:
	bash formal/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the RTL to GDS, the sign-off command on each, then the
# project's own checks. The engine is built on the partition's final views.
# Every step runs, and the target fails at the end if any step failed.
# SIGNOFF_ARGS gives the sign-off runs their options: by default each run
# writes its figures to runs/signoff.csv.
SIGNOFF_ARGS ?= --record
.PHONY: signoff signoff-partition signoff-engine signoff-checks
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-partition || status=1; \
	$(MAKE) --no-print-directory signoff-engine || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

signoff-partition: $(PB)/final.odb $(PB)/final.gds
	signoff run signoff/partition.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_partition.log
	! grep -q "^SIGNOFF \(FAIL\|ERROR\)" build/signoff_partition.log

signoff-engine:
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=final partition-views
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=final engine-final
	signoff run signoff/engine.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_engine.log
	! grep -q "^SIGNOFF \(FAIL\|ERROR\)" build/signoff_engine.log

signoff-checks:
	THREADS=$(THREADS) bash scripts/signoff_checks.sh

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level's views for chip integration, from its final database, under
# build/handoff/LEVEL/ with a SHA256SUMS file. The partition's timing views
# are the final ones that the engine is built on. Only the final stage
# writes GDS and a netlist, so the engine's list follows ENGINE_VIEW_STAGE
# and a hand-off from any other stage stops on those files.
HANDOFF_DIR ?= build/handoff

HANDOFF_PARTITION = \
  $(PB)/final.gds:rse_partition.gds \
  $(PB)/rse_partition.lef:rse_partition.lef \
  $(PB)/rse_partition_slow.lib:rse_partition_ss.lib \
  $(PB)/rse_partition_typical.lib:rse_partition_tt.lib \
  $(PB)/rse_partition_fast.lib:rse_partition_ff.lib \
  $(PB)/final.v:rse_partition.v \
  $(PB)/final.spef:rse_partition.spef \
  $(PB)/rse_partition_func.sdc:rse_partition_func.sdc \
  $(PB)/rse_partition_scan_shift.sdc:rse_partition_scan_shift.sdc

HANDOFF_ENGINE = \
  $(EB)/$(ENGINE_VIEW_STAGE).gds:rse_engine.gds \
  $(EB)/rse_engine.lef:rse_engine.lef \
  $(EB)/rse_engine_slow.lib:rse_engine_ss.lib \
  $(EB)/rse_engine_typical.lib:rse_engine_tt.lib \
  $(EB)/rse_engine_fast.lib:rse_engine_ff.lib \
  $(EB)/$(ENGINE_VIEW_STAGE).v:rse_engine.v \
  $(EB)/$(ENGINE_VIEW_STAGE).spef:rse_engine.spef \
  $(EB)/rse_engine_func.sdc:rse_engine_func.sdc \
  $(EB)/rse_engine_scan_shift.sdc:rse_engine_scan_shift.sdc

# Every view of the level is checked before the folder is replaced, so that
# a missing one leaves the previous hand-off as it was.
# $(call collect,LEVEL,SOURCE:NAME ...)
define collect
	@missing=0; \
	for view in $(2); do \
	  if [ ! -s $${view%%:*} ]; then echo "handoff: $(1) view missing or empty: $${view%%:*}"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: $(1) not collected"; exit 1; fi
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	@for view in $(2); do cp $${view%%:*} $(HANDOFF_DIR)/$(1)/$${view#*:}; done
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(foreach view,$(2),$(word 2,$(subst :, ,$(view)))) > SHA256SUMS
	@ls -l $(HANDOFF_DIR)/$(1)
endef

.PHONY: handoff handoff-partition handoff-engine
handoff: handoff-partition handoff-engine

handoff-partition:
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=final partition-views partition-sdc
	$(call collect,partition,$(HANDOFF_PARTITION))

handoff-engine:
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=final engine-views engine-sdc
	$(call collect,engine,$(HANDOFF_ENGINE))

FORCE:

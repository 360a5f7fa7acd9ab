# ============================================================================
# engine.mk : engine build stages, synthesis to GDS
# ============================================================================
# Included from the top Makefile, whose digest, OPENROAD, FLOW_HOME, THREADS,
# FORCE and partition variables it uses.

ENGINE_BUILD     ?= build/engine
ENGINE_RTL       ?= $(sort $(wildcard rtl/engine/*.sv))
ENGINE_VT        := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/engine/config.mk)
ENGINE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ENGINE_ORFS       = $(ENGINE_BUILD)/orfs/results/asap7/engine/base
ENGINE_COMMON     = flow/common/kit.tcl flow/engine/engine_func.sdc

# Partition abstract, one timing view a corner
PARTITION_LEF      ?= $(PARTITION_BUILD)/rse_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_BUILD)/rse_partition_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_BUILD)/rse_partition_fast.lib
PARTITION_VIEWS     = $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)
PARTITION_GDS      ?= $(PARTITION_BUILD)/final.gds

ENGINE_STAGE = STAGE_BUILD=$(ENGINE_BUILD) ASAP7_USE_VT="$(ENGINE_VT)" \
               DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
               PARTITION_LEF=$(PARTITION_LEF) \
               PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) \
               PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
               PARTITION_GDS=$(PARTITION_GDS)

EB := $(ENGINE_BUILD)

.PHONY: engine-synth engine-floorplan engine-pdn engine-scan engine-global-place engine-place engine-early
engine-synth:        $(EB)/synth.v
engine-floorplan:    $(EB)/floorplan.odb
engine-pdn:          $(EB)/pdn.odb
engine-scan:         $(EB)/scan.odb
engine-global-place: $(EB)/global_place.odb
engine-place:        $(EB)/placed.odb

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# The partition is a black box. Yosys writes the partition's default
# parameters on each instance, which the OpenROAD netlist reader refuses, so
# the list is dropped. The partition is hardened with exactly those defaults.
$(EB)/synth.sha256: FORCE
	$(call digest,flow/engine/config.mk rtl/rse_pkg.sv rtl/mem/*.sv $(PARTITION_RTL) $(ENGINE_RTL),$(ENGINE_DONT_USE))

$(EB)/synth.v: $(EB)/synth.sha256
	rm -rf $(EB)/orfs
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
	  WORK_HOME=$(CURDIR)/$(EB)/orfs \
	  ENGINE_RTL="$(abspath $(ENGINE_RTL))" \
	  PARTITION_RTL="$(abspath $(PARTITION_RTL))" \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
	  do-yosys-canonicalize do-yosys > $(EB)/synth.log 2>&1
	perl -0pe 's/rse_partition #\(.*?\n  \) (u_partition\d+) \(/rse_partition $$1 (/gs' $(ENGINE_ORFS)/1_2_yosys.v > $@
	grep -E "Chip area|cells$$" $(EB)/orfs/reports/asap7/engine/base/synth_stat.txt | tail -2

# ----------------------------------------------------------------------------
# Floorplan and grid
# ----------------------------------------------------------------------------
$(EB)/floorplan.sha256: $(EB)/synth.v $(PARTITION_VIEWS) FORCE
	$(call digest,$< $(PARTITION_VIEWS) flow/engine/floorplan.tcl $(ENGINE_COMMON),$(ENGINE_VT) $(ENGINE_DONT_USE))

$(EB)/floorplan.odb: $(EB)/floorplan.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/floorplan.tcl > $(EB)/floorplan.log 2>&1

$(EB)/pdn.sha256: $(EB)/floorplan.odb FORCE
	$(call digest,$< flow/engine/pdn.tcl flow/common/kit.tcl,$(ENGINE_VT))

$(EB)/pdn.odb: $(EB)/pdn.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/pdn.tcl > $(EB)/pdn.log 2>&1
	grep "^pdn:" $(EB)/pdn.log
	python3 scripts/check_bumps.py signoff/engine.toml $(EB)/bumps.toml

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
$(EB)/scan.sha256: $(EB)/pdn.odb FORCE
	$(call digest,$< flow/engine/scan_swap.tcl flow/common/kit.tcl,$(ENGINE_VT))

$(EB)/scan.odb: $(EB)/scan.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/scan_swap.tcl > $(EB)/scan.log 2>&1
	grep "^scan_swap:" $(EB)/scan.log

# ----------------------------------------------------------------------------
# Placement, scan stitching and repair
# ----------------------------------------------------------------------------
$(EB)/global_place.sha256: $(EB)/scan.odb FORCE
	$(call digest,$< flow/engine/place.tcl flow/engine/scan_stitch.tcl $(PARTITION_VIEWS) $(ENGINE_COMMON),$(ENGINE_VT) $(ENGINE_DONT_USE))

$(EB)/global_place.odb: $(EB)/global_place.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/place.tcl > $(EB)/place.log 2>&1
	grep "^scan_stitch:" $(EB)/place.log

$(EB)/placed.sha256: $(EB)/global_place.odb FORCE
	$(call digest,$< flow/engine/repair.tcl $(PARTITION_VIEWS) $(ENGINE_COMMON),$(ENGINE_VT) $(ENGINE_DONT_USE))

$(EB)/placed.odb: $(EB)/placed.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/repair.tcl > $(EB)/repair.log 2>&1
	grep -A3 -E "^(worst slack|tns)" $(EB)/repair.log | head -12

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
ENGINE_CLOCKS = flow/engine/clocks.tcl $(PARTITION_VIEWS) $(ENGINE_COMMON)

.PHONY: engine-cts engine-groute engine-route engine-final
engine-cts:    $(EB)/cts.odb
engine-groute: $(EB)/global_route.odb
engine-route:  $(EB)/routed.odb
engine-final:  $(EB)/final.odb

$(EB)/cts.sha256: $(EB)/placed.odb FORCE
	$(call digest,$< flow/engine/cts.tcl $(ENGINE_CLOCKS),$(ENGINE_VT) $(ENGINE_DONT_USE))

$(EB)/cts.odb: $(EB)/cts.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/cts.tcl > $(EB)/cts.log 2>&1
	grep -E "^(cts|clocks):" $(EB)/cts.log | tail -16
	grep -A3 -E "^(worst slack|tns)" $(EB)/cts.log | tail -6

$(EB)/global_route.sha256: $(EB)/cts.odb FORCE
	$(call digest,$< flow/engine/route.tcl $(ENGINE_CLOCKS),$(ENGINE_VT) $(ENGINE_DONT_USE))

$(EB)/global_route.odb $(EB)/route.guide &: $(EB)/global_route.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/route.tcl > $(EB)/route.log 2>&1
	grep -A3 -E "^(worst slack|tns)|^route:" $(EB)/route.log | tail -12

$(EB)/routed.sha256: $(EB)/global_route.odb FORCE
	$(call digest,$< $(EB)/route.guide flow/engine/droute.tcl $(ENGINE_CLOCKS),$(ENGINE_VT) $(ENGINE_DONT_USE))

$(EB)/routed.odb $(EB)/routed.spef &: $(EB)/routed.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/droute.tcl > $(EB)/droute.log 2>&1
	grep -E "^(worst slack|tns)|violations" $(EB)/droute.log | tail -8

$(EB)/final.sha256: $(EB)/routed.odb $(PARTITION_GDS) FORCE
	$(call digest,$< $(EB)/routed.spef $(PARTITION_GDS) flow/engine/finish.tcl flow/engine/vt_swap.tcl $(PARTITION_VIEWS) $(ENGINE_COMMON),$(ENGINE_VT))

$(EB)/final.odb $(EB)/final.def $(EB)/final.gds $(EB)/final.v $(EB)/final.spef &: $(EB)/final.sha256
	$(ENGINE_STAGE) $(OPENROAD) flow/engine/finish.tcl > $(EB)/finish.log 2>&1

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------
# KLayout draws the standard cells, which OpenROAD's picture leaves out at
# the scale of the whole die.
.PHONY: engine-image
engine-image: $(EB)/placed.odb
	STAGE_BUILD=$(EB) $(OPENROAD) flow/engine/image.tcl > $(EB)/image.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd DEF=$(EB)/reports/placed.def -rd OUT=$(EB)/reports/placed.png \
	  -rd LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(abspath $(PARTITION_LEF))" \
	  -r scripts/layout_picture.py >> $(EB)/image.log 2>&1

# The routed picture leaves out the power-only M8 and M9 mesh. It is drawn
# from the final engine that `make signoff` builds, on the partition's final
# views: with the placed views of the default PARTITION_VIEW_STAGE, the
# picture's prerequisite would rewrite those views and build the engine again.
.PHONY: engine-routed-image
engine-routed-image:
	$(MAKE) --no-print-directory PARTITION_VIEW_STAGE=final engine-final
	mkdir -p $(EB)/reports
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd DEF=$(EB)/final.def -rd OUT=$(EB)/reports/final.png \
	  -rd LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(abspath $(PARTITION_LEF))" \
	  -rd DEPTH=1 -rd HIDE="M8 V8 M9" -r scripts/layout_picture.py > $(EB)/image_final.log 2>&1

engine-early: $(EB)/placed.odb
	signoff run signoff/engine.toml --early $< --out build/signoff_early_engine

# ----------------------------------------------------------------------------
# Views for integration
# ----------------------------------------------------------------------------
# Abstract and one timing view a corner, each corner in a session of its own
# with the partition's view of that corner
ENGINE_VIEW_STAGE     ?= final
PARTITION_LIB_TYPICAL ?= $(PARTITION_BUILD)/rse_partition_typical.lib
ENGINE_VIEW_LIBS       = $(PARTITION_LIB_SLOW) $(PARTITION_LIB_TYPICAL) $(PARTITION_LIB_FAST)
ENGINE_VIEW_SPEF       = $(if $(filter routed final,$(ENGINE_VIEW_STAGE)),$(EB)/$(ENGINE_VIEW_STAGE).spef)
ENGINE_VIEW_RUN        = VIEW_STAGE=$(ENGINE_VIEW_STAGE) PARTITION_LIB_TYPICAL=$(PARTITION_LIB_TYPICAL) \
                         $(ENGINE_STAGE) $(OPENROAD) flow/engine/views.tcl

$(EB)/views.sha256: $(EB)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_VIEW_SPEF) $(ENGINE_VIEW_LIBS) FORCE
	$(call digest,$< $(ENGINE_VIEW_SPEF) $(ENGINE_VIEW_LIBS) flow/engine/views.tcl $(ENGINE_COMMON),$(ENGINE_VT) $(ENGINE_VIEW_STAGE))

$(EB)/rse_engine_slow.lib $(EB)/rse_engine.lef &: $(EB)/views.sha256
	VIEW_CORNER=slow $(ENGINE_VIEW_RUN) > $(EB)/views_slow.log 2>&1
	grep "^views:" $(EB)/views_slow.log

$(EB)/rse_engine_typical.lib: $(EB)/views.sha256
	VIEW_CORNER=typical $(ENGINE_VIEW_RUN) > $(EB)/views_typical.log 2>&1

$(EB)/rse_engine_fast.lib: $(EB)/views.sha256
	VIEW_CORNER=fast $(ENGINE_VIEW_RUN) > $(EB)/views_fast.log 2>&1

.PHONY: engine-views
engine-views: $(EB)/rse_engine_slow.lib $(EB)/rse_engine_typical.lib $(EB)/rse_engine_fast.lib $(EB)/rse_engine.lef

# ----------------------------------------------------------------------------
# Constraints for integration
# ----------------------------------------------------------------------------
# One session a mode, on the database that the views come from
$(EB)/handoff_sdc.sha256: $(EB)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_VIEW_SPEF) $(PARTITION_LIB_SLOW) FORCE
	$(call digest,$< $(ENGINE_VIEW_SPEF) $(PARTITION_LIB_SLOW) flow/common/handoff_sdc.tcl $(ENGINE_COMMON) flow/engine/engine_scan_shift.sdc,$(ENGINE_VT) $(ENGINE_VIEW_STAGE))

$(EB)/rse_engine_%.sdc: $(EB)/handoff_sdc.sha256
	HANDOFF_LEVEL=engine HANDOFF_MODE=$* HANDOFF_STAGE=$(ENGINE_VIEW_STAGE) $(ENGINE_STAGE) \
	  $(OPENROAD) flow/common/handoff_sdc.tcl > $(EB)/handoff_sdc_$*.log 2>&1

.PHONY: engine-sdc
engine-sdc: $(EB)/rse_engine_func.sdc $(EB)/rse_engine_scan_shift.sdc

# ============================================================================
# Makefile : Murphi models of the partition protocol
# ============================================================================

BUILD   := ../build/model
FAULTS  := $(BUILD)/faults
RUMUR   := rumur
RFLAGS  := --threads 2
CC      := cc
CFLAGS  := -O2 -mcx16
LIMIT   := 300
MODELS  := rse_messages rse_pipeline

.PHONY: all model-faults clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RFLAGS) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log is kept only when the verifier ends with no error.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.run 2>&1 || (tail -n 40 $@.run; false)
	grep -q 'No error found' $@.run
	grep -A3 'State Space Explored' $@.run | tail -n 2
	mv $@.run $@

# ----------------------------------------------------------------------------
# Broken variants, each must fail with its own violation
# ----------------------------------------------------------------------------

# Coverage goals are stripped from a variant so that only the broken rule
# can fail it.
# $(1) variant, $(2) model, $(3) sed script, $(4) text of the violation
define check_fault
	sed $(3) $(2).m > $(FAULTS)/$(1).sed.m
	! cmp -s $(2).m $(FAULTS)/$(1).sed.m
	awk '/^cover /{skip=1} skip{if (/;$$/) skip=0; next} {print}' $(FAULTS)/$(1).sed.m > $(FAULTS)/$(1).m
	$(RUMUR) $(RFLAGS) $(FAULTS)/$(1).m --output $(FAULTS)/$(1).c > /dev/null
	$(CC) $(CFLAGS) -o $(FAULTS)/$(1) $(FAULTS)/$(1).c -lpthread
	! timeout $(LIMIT) $(FAULTS)/$(1) > $(FAULTS)/$(1).log 2>&1
	grep -q '$(4)' $(FAULTS)/$(1).log
	@echo '$(1): $(4)'
endef

# A miss offer is never withdrawn and only mnt_ready blocks a new one
OFFER_KEPT := -e 's/^  offer & part_state != PART_NORMAL$$/  false/' \
              -e 's/^  part_state = PART_DRAIN & !offer$$/  part_state = PART_DRAIN/' \
              -e 's/^  miss_reg.full & !offer & part_state = PART_NORMAL$$/  miss_reg.full \& !offer \& !mnt_ready/'

model-faults:
	mkdir -p $(FAULTS)
	$(call check_fault,no_mnt_hold,rse_messages,-e 's/^    !mnt_hold & link_count < LINK_DEPTH$$/    link_count < LINK_DEPTH/',normal op during an exclusive op)
	$(call check_fault,no_filter_removal,rse_messages,-e 's/^  filter_remove(k);$$//',filter holds only pending keys)
	$(call check_fault,kick_limit_7,rse_messages,-e 's/^  MAX_KICKS    : 1;/  MAX_KICKS    : 7;/' -e 's/^  if k = 2 & w = 1 then/  if false then/' -e 's/^    table.w..r..valid & !table.w..r..aged$$/    false/',quiet reachable. violated)
	$(call check_fault,drain_any_bank,rse_pipeline,-e 's/^  return p0_bank(w) != bank;$$/  return true;/',bank read and written in one cycle)
	$(call check_fault,remove_at_drain,rse_pipeline,-e 's/^        next_fb.e..state := FB_CLEAN;$$/        next_fb[e].state := FB_EMPTY;/',update lost or applied twice)
	$(call check_fault,one_idle_cycle,rse_pipeline,-e 's/^  IDLE_TICK : 2;$$/  IDLE_TICK : 1;/',across a tick change)
	$(call check_fault,offer_kept,rse_messages,$(OFFER_KEPT),first beat taken while mnt_ready is high)
	$(call check_fault,offer_kept_site_waits,rse_messages,$(OFFER_KEPT) -e 's/^  site_open & offer$$/  site_open \& offer \& !mnt_ready/',deadlock)

clean:
	rm -rf $(BUILD)

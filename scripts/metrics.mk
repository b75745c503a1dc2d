# -----------------------------------------------------------------------------
# metrics.mk : hold-buffer area, SLVT share and utilization
# -----------------------------------------------------------------------------

METRICS_STAGE      ?= 6_final
# Each level's layout is its ECO's (build/LEVEL_eco), which the top reads
METRICS_BANK_DB    ?= build/rct_bank_eco/$(METRICS_STAGE).odb
METRICS_INGRESS_DB ?= build/rct_ingress_eco/$(METRICS_STAGE).odb
METRICS_TOP_DB     ?= build/rct_top_final/$(METRICS_STAGE).odb
METRICS_BUILD      := build/metrics
METRICS_OPENROAD   := openroad -no_init -no_splash -exit -threads 2

# $(1) bank, $(2) ingress, $(3) top database, $(4) log
metrics_run = METRICS_BANK_DB=$(1) METRICS_INGRESS_DB=$(2) METRICS_TOP_DB=$(3) \
  $(METRICS_OPENROAD) scripts/metrics.tcl > $(4) 2>&1

metrics:
	@mkdir -p $(METRICS_BUILD)
	@$(call metrics_run,$(METRICS_BANK_DB),$(METRICS_INGRESS_DB),$(METRICS_TOP_DB),$(METRICS_BUILD)/metrics.log); \
	  status=$$?; \
	  grep '^metrics:' $(METRICS_BUILD)/metrics.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(METRICS_BUILD)/metrics.log)" != "metrics: PASS" ]; then \
	    grep -q '^metrics: \(FAIL\|ERROR\)' $(METRICS_BUILD)/metrics.log || tail -n 20 $(METRICS_BUILD)/metrics.log; \
	    exit 1; \
	  fi

# -----------------------------------------------------------------------------
# Bad inputs: each must fail with its own exit status and line
# -----------------------------------------------------------------------------

# $(1) case, $(2) bank database, $(3) exit status, $(4) line that must appear
define metrics_expect
	@$(call metrics_run,$(2),$(METRICS_INGRESS_DB),$(METRICS_TOP_DB),$(METRICS_BUILD)/fails_$(1).log); \
	  status=$$?; \
	  grep '^metrics:' $(METRICS_BUILD)/fails_$(1).log; \
	  if [ $$status -eq $(3) ] && grep -q '$(4)' $(METRICS_BUILD)/fails_$(1).log; then \
	    echo "metrics-fails: $(1) failed as expected, exit $$status"; \
	  else \
	    echo "metrics-fails: $(1) gave exit $$status without a line '$(4)'"; \
	    exit 1; \
	  fi
endef

# $(1) damage
define metrics_damage
	@METRICS_DAMAGE=$(1) METRICS_DAMAGE_IN=$(METRICS_BANK_DB) METRICS_DAMAGE_OUT=$(METRICS_BUILD)/damaged/$(1).odb \
	  $(METRICS_OPENROAD) tests/cases/metrics_damage.tcl > $(METRICS_BUILD)/damaged/$(1).log 2>&1 \
	  || { tail -n 20 $(METRICS_BUILD)/damaged/$(1).log; exit 1; }
	@grep '^damage:' $(METRICS_BUILD)/damaged/$(1).log
endef

metrics-fails:
	@rm -rf $(METRICS_BUILD)/damaged
	@mkdir -p $(METRICS_BUILD)/damaged
	$(call metrics_damage,limits)
	$(call metrics_expect,limits,$(METRICS_BUILD)/damaged/limits.odb,1,^metrics: bank_hold_area .* FAIL)
	@grep -q '^metrics: bank_slvt .* FAIL' $(METRICS_BUILD)/fails_limits.log \
	  || { echo "metrics-fails: limits passed the SLVT share"; exit 1; }
	$(call metrics_damage,master)
	$(call metrics_expect,master,$(METRICS_BUILD)/damaged/master.odb,2,unknown master STRANGER_CELL)
	$(call metrics_damage,empty)
	$(call metrics_expect,empty,$(METRICS_BUILD)/damaged/empty.odb,2,has no standard cells)
	$(call metrics_expect,missing,$(METRICS_BUILD)/damaged/missing.odb,2,cannot read)

.PHONY: metrics metrics-fails

# -----------------------------------------------------------------------------
# scan_sim.mk : scan shift simulation of every level's netlist
# -----------------------------------------------------------------------------
# A level's netlist is written from build/LEVEL/$(SCAN_SIM_STAGE).odb, unless
# SCAN_SIM_NETLIST_LEVEL names one (build/rct_bank/6_final.v, for example).

.PHONY: scan-sim scan-sim-fails

SCAN_SIM_STAGE   ?= 3_5_place_dp
SCAN_SIM_THREADS ?= 3
SCAN_SIM_BUILD   := build/scan_sim
SCAN_SIM         := python3 scripts/scan_sim.py --threads $(SCAN_SIM_THREADS) \
                    --models sim/fakeregfile_128x64.v --models sim/fakeregfile_64x64.v

# Each level's layout is its ECO's (build/LEVEL_eco), which the top reads
SCAN_SIM_NETLIST_rct_bank    ?= $(SCAN_SIM_BUILD)/netlists/$(SCAN_SIM_STAGE)/rct_bank_eco.v
SCAN_SIM_NETLIST_rct_ingress ?= $(SCAN_SIM_BUILD)/netlists/$(SCAN_SIM_STAGE)/rct_ingress_eco.v
SCAN_SIM_NETLIST_rct_top     ?= $(SCAN_SIM_BUILD)/netlists/$(SCAN_SIM_STAGE)/rct_top_final.v

scan_sim_report = build/$(1)/reports/scan_chains.rpt
scan_sim_part   = --partition $(1)=$(SCAN_SIM_NETLIST_$(1)),$(call scan_sim_report,$(1))

$(SCAN_SIM_BUILD)/netlists/$(SCAN_SIM_STAGE)/%.v: build/%/$(SCAN_SIM_STAGE).odb scripts/scan_sim.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@.part openroad -no_init -no_splash -exit scripts/scan_sim.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv $@.part $@

# -----------------------------------------------------------------------------
# Every chain of both partitions and of the assembled top
# -----------------------------------------------------------------------------

scan-sim: $(SCAN_SIM_NETLIST_rct_bank) $(SCAN_SIM_NETLIST_rct_ingress) $(SCAN_SIM_NETLIST_rct_top)
	@failed=0; \
	$(SCAN_SIM) --level rct_bank --netlist $(SCAN_SIM_NETLIST_rct_bank) \
	  --report $(call scan_sim_report,rct_bank) --out $(SCAN_SIM_BUILD)/rct_bank || failed=1; \
	$(SCAN_SIM) --level rct_ingress --netlist $(SCAN_SIM_NETLIST_rct_ingress) \
	  --report $(call scan_sim_report,rct_ingress) --out $(SCAN_SIM_BUILD)/rct_ingress || failed=1; \
	$(SCAN_SIM) --level rct_top --netlist $(SCAN_SIM_NETLIST_rct_top) \
	  --report $(call scan_sim_report,rct_top) \
	  $(call scan_sim_part,rct_bank) $(call scan_sim_part,rct_ingress) \
	  --out $(SCAN_SIM_BUILD)/rct_top || failed=1; \
	if [ $$failed -ne 0 ]; then echo "scan-sim: FAIL"; exit 1; fi; \
	echo "scan-sim: PASS"

# -----------------------------------------------------------------------------
# A bank netlist with one scan input cut must fail
# -----------------------------------------------------------------------------

# The middle flop of the bank's second chain loses its SI connection, so the
# rest of that chain shifts a constant and the other two still pass.
SCAN_SIM_CUT := $(SCAN_SIM_BUILD)/fails/rct_bank_cut.v

scan-sim-fails: $(SCAN_SIM_NETLIST_rct_bank)
	@mkdir -p $(SCAN_SIM_BUILD)/fails
	@flop=$$(awk '/^chain / { chain = $$3; count = $$5; position = 0; next } \
	    chain == "scan_in[1]" && ++position == int(count / 2) { gsub(/\\/, ""); print $$1 }' \
	    $(call scan_sim_report,rct_bank)); \
	if [ -z "$$flop" ]; then echo "scan-sim-fails: no chain on scan_in[1] in the bank report"; exit 1; fi; \
	awk -v name="$$flop" 'index($$0, " \\" name " ") { inside = 1 } \
	    inside && sub(/\.SI\([^)]*\)/, ".SI()") { cut = 1 } \
	    inside && /\);/ { inside = 0 } { print } END { exit !cut }' \
	    $(SCAN_SIM_NETLIST_rct_bank) > $(SCAN_SIM_CUT) \
	  || { echo "scan-sim-fails: no SI pin of $$flop in the bank netlist"; exit 1; }; \
	echo "scan-sim-fails: SI of $$flop cut in $(SCAN_SIM_CUT)"; \
	$(SCAN_SIM) --level rct_bank --netlist $(SCAN_SIM_CUT) \
	  --report $(call scan_sim_report,rct_bank) --out $(SCAN_SIM_BUILD)/fails/rct_bank \
	  > $(SCAN_SIM_BUILD)/fails/rct_bank.log 2>&1; status=$$?; \
	cat $(SCAN_SIM_BUILD)/fails/rct_bank.log; \
	if [ $$status -ne 0 ] && grep -q '^scan_sim: rct_bank CHAIN 1 FAIL' $(SCAN_SIM_BUILD)/fails/rct_bank.log \
	   && grep -q '^scan_sim: rct_bank CHAIN 0 PASS' $(SCAN_SIM_BUILD)/fails/rct_bank.log; then \
	  echo "scan-sim-fails: PASS (the cut chain fails, its neighbour passes)"; \
	else \
	  echo "scan-sim-fails: FAIL (the cut chain was not caught)"; exit 1; \
	fi

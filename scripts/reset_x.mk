# -----------------------------------------------------------------------------
# reset_x.mk : four-state simulation of the outputs after reset
# -----------------------------------------------------------------------------

.PHONY: reset-x reset-x-fails

RESET_X_BUILD   := build/reset_x
RESET_X_TIMEOUT ?= 600
RESET_X_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_X_MODELS  := sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
RESET_X_CELLS   := $(RESET_X_BUILD)/cells/cells.v

# Kit cells that the RTL instantiates (clock gate, clock mux), from Liberty
$(RESET_X_CELLS): scripts/scan_sim.py
	python3 scripts/scan_sim.py --cells-only --out $(RESET_X_BUILD)/cells

# $(1) run folder, $(2) RTL files; passes when the bench ends with RESET_X PASS
define reset_x_run
	mkdir -p $(1)
	@command -v iverilog >/dev/null && command -v vvp >/dev/null \
	  || { echo "reset-x: iverilog is not installed"; exit 1; }
	@# Icarus 12 leaves the drain valid of the ingress high and the bank chain
	@# outputs unknown on this RTL, where Icarus 13 and Verilator agree.
	@iverilog -V 2>/dev/null | grep -Eq '^Icarus Verilog version (1[3-9]|[2-9][0-9])' \
	  || { echo "reset-x: Icarus Verilog 13 or newer is needed, found: $$(iverilog -V 2>&1 | head -n 1)"; exit 1; }
	iverilog -g2012 -o $(1)/bench.vvp -s rct_reset_x_tb \
	  $(RESET_X_CELLS) $(RESET_X_MODELS) $(2) tb/rct_reset_x_tb.sv > $(1)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(1)/build.log | tail -n 20; exit 1; }
	@start=$$(date +%s); \
	timeout $(RESET_X_TIMEOUT) vvp -n $(1)/bench.vvp > $(1)/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|RESET_X)' $(1)/run.log | head -n 25; \
	echo "reset-x: $(1) ran in $$(( $$(date +%s) - start )) s, exit $$status"; \
	[ $$status -eq 0 ] && [ "$$(grep '^RESET_X ' $(1)/run.log | tail -n 1)" = "RESET_X PASS" ]
endef

reset-x: $(RESET_X_CELLS)
	$(call reset_x_run,$(RESET_X_BUILD)/rtl,$(RESET_X_RTL))

# -----------------------------------------------------------------------------
# Broken copies of the RTL must fail
# -----------------------------------------------------------------------------

.PHONY: reset-x-fails-cpl reset-x-fails-ready reset-x-broken

RESET_X_FAILS := $(RESET_X_BUILD)/fails

reset-x-fails: reset-x-fails-cpl reset-x-fails-ready

# $(1) case, $(2) line that its run must print, $(3) what the line shows
define reset_x_expect_fail
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-broken RESET_X_CASE=$(1); then \
	  echo "reset-x-fails: FAIL ($(1): the broken copy passed)"; exit 1; \
	fi; \
	grep -q '$(2)' $(RESET_X_FAILS)/$(1)/run/run.log \
	  || { echo "reset-x-fails: FAIL ($(1): no '$(2)' reported)"; exit 1; }; \
	echo "reset-x-fails: PASS ($(1): $(3))"
endef

# Completion count without its reset
reset-x-fails-cpl: $(RESET_X_CELLS)
	rm -rf $(RESET_X_FAILS)/cpl && mkdir -p $(RESET_X_FAILS)/cpl/rtl
	cp $(RESET_X_RTL) $(RESET_X_FAILS)/cpl/rtl/
	sed -i "/^ *cplq_count *<= *'0;/d" $(RESET_X_FAILS)/cpl/rtl/rct_egress.sv
	@[ "$$(diff rtl/rct_egress.sv $(RESET_X_FAILS)/cpl/rtl/rct_egress.sv | grep -c '^<')" = 1 ] \
	  || { echo "reset-x-fails: the reset of cplq_count was not removed"; exit 1; }
	$(call reset_x_expect_fail,cpl,cpl_valid is unknown,the missing reset gives an unknown cpl_valid)

# lrx_ready flop cleared on clk_link only
reset-x-fails-ready: $(RESET_X_CELLS)
	rm -rf $(RESET_X_FAILS)/ready && mkdir -p $(RESET_X_FAILS)/ready/rtl
	cp $(RESET_X_RTL) $(RESET_X_FAILS)/ready/rtl/
	perl -0 -i -pe 's/(always_ff \@\(posedge clk_link) or negedge link_side_rst_n(\) begin\n *if \(!link_side_rst_n\) begin\n *lrx_ready <= 1.b0;)/$$1$$2/' \
	  $(RESET_X_FAILS)/ready/rtl/rct_ebuf.sv
	@[ "$$(diff rtl/rct_ebuf.sv $(RESET_X_FAILS)/ready/rtl/rct_ebuf.sv | grep -c '^>  *always_ff @(posedge clk_link) begin$$')" = 1 ] \
	  && [ "$$(diff rtl/rct_ebuf.sv $(RESET_X_FAILS)/ready/rtl/rct_ebuf.sv | grep -c '^[<>]')" = 2 ] \
	  || { echo "reset-x-fails: the asynchronous clear of lrx_ready was not removed"; exit 1; }
	$(call reset_x_expect_fail,ready,lrx_ready is x while the link side is in its power-on reset,the clear on clk_link leaves lrx_ready unknown in the power-on reset)

reset-x-broken:
	@[ -n "$(RESET_X_CASE)" ] || { echo "reset-x-broken: RESET_X_CASE is not set"; exit 1; }
	$(call reset_x_run,$(RESET_X_FAILS)/$(RESET_X_CASE)/run,$(addprefix $(RESET_X_FAILS)/$(RESET_X_CASE)/rtl/,$(notdir $(RESET_X_RTL))))

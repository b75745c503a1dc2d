# -----------------------------------------------------------------------------
# csr.mk : the AXI4-Lite ports' timing read with two corners and with one
# -----------------------------------------------------------------------------
# A diagnostic, not a check: scripts/csr_corners.tcl reads one routed stage
# of the top in five single-threaded sessions: as the route stage's final
# report reads it (SS and FF loaded together, scan_en free, the SPEF read
# once without a corner), the same with the SPEF read for each corner, the
# same corners in sign-off's func mode, and each corner alone in func mode,
# as sign-off reads them. Each session fails where it finds no csr_ port or
# no path in a report it parses.

.PHONY: csr-corners csr-corners-fails

CSR_BUILD   ?= build/rct_top
CSR_STAGE   ?= 6_final
CSR_OUT     ?= build/csr
CSR_TIMEOUT ?= 1800
CSR_READINGS := ss,ff:flow:once ss,ff:flow:corner ss,ff:func:corner ss:func:corner ff:func:corner

# $(1) corners, $(2) mode, $(3) log, $(4) SPEF reading (corner or once)
csr_session = FLOW_LEVEL=rct_top FLOW_BUILD=$(CURDIR)/$(CSR_BUILD) CSR_STAGE=$(CSR_STAGE) \
  CSR_CORNERS=$(1) CSR_MODE=$(2) CSR_SPEF_READ=$(4) timeout $(CSR_TIMEOUT) \
  openroad -no_init -no_splash -exit -threads 1 scripts/csr_corners.tcl > $(3) 2>&1

csr-corners:
	@test -s $(CSR_BUILD)/$(CSR_STAGE).odb || { echo "csr-corners: no $(CSR_BUILD)/$(CSR_STAGE).odb"; exit 1; }
	@mkdir -p $(CSR_OUT)
	@echo $(CSR_READINGS) | tr ' ' '\n' | tr ':' ' ' \
	  | xargs -P 5 -L 1 sh -c '$(call csr_session,$$0,$$1,$(CSR_OUT)/$$(echo $$0 | tr , _)_$$1_$$2.log,$$2)'; \
	  status=$$?; \
	  for reading in $(CSR_READINGS); do \
	    set -- $$(echo $$reading | tr ':' ' '); \
	    log=$(CSR_OUT)/$$(echo $$1 | tr , _)_$$2_$$3.log; \
	    label="$$1 $$2"; [ $$3 = once ] && label="$$label spef-once"; \
	    grep '^csr ' $$log | grep -v 'worst hold path' || echo "csr $$reading INCOMPLETE ($$log)"; \
	    grep -q "^csr $$label at [a-z]*: hold out" $$log \
	      || echo "csr $$reading INCOMPLETE ($$log)"; \
	  done | tee $(CSR_OUT)/summary.txt; \
	  ! grep -q INCOMPLETE $(CSR_OUT)/summary.txt && [ $$status -eq 0 ]

# A mode that the script does not know must stop it
csr-corners-fails:
	@mkdir -p $(CSR_OUT)/fails
	@if $(call csr_session,ff,capture,$(CSR_OUT)/fails/ff_capture.log,corner); then \
	  echo "csr-corners-fails: the script ran in an unknown mode"; exit 1; fi
	@grep -q 'CSR_MODE must be func or flow' $(CSR_OUT)/fails/ff_capture.log \
	  || { tail -n 5 $(CSR_OUT)/fails/ff_capture.log; echo "csr-corners-fails: the script failed for another reason"; exit 1; }
	@echo "csr-corners-fails: PASS (an unknown mode was refused)"

# -----------------------------------------------------------------------------
# rtl_faults.mk : listed one-line faults of the RTL against the bench
# -----------------------------------------------------------------------------

.PHONY: rtl-faults rtl-faults-fails

RTL_FAULTS_BAD := build/rtl_faults_fails

rtl-faults:
	scripts/rtl_faults.sh

# The check must fail where the scripts miss the fault: the registers script
# without its COMMAND_STATUS reads (word 0x01C) leaves the counter-clear
# fault of rct_csr.sv a survivor
rtl-faults-fails:
	rm -rf $(RTL_FAULTS_BAD) && mkdir -p $(RTL_FAULTS_BAD)/cases
	cp tests/cases/*.txt $(RTL_FAULTS_BAD)/cases/
	grep -v '^RD 1c ' tests/cases/registers.txt > $(RTL_FAULTS_BAD)/cases/registers.txt
	@! cmp -s tests/cases/registers.txt $(RTL_FAULTS_BAD)/cases/registers.txt \
	  || { echo "rtl-faults-fails: FAIL (no COMMAND_STATUS read to take out)"; exit 1; }
	@if RTL_FAULTS_CASES=$(RTL_FAULTS_BAD)/cases RTL_FAULTS_BUILD=$(RTL_FAULTS_BAD)/run \
	    scripts/rtl_faults.sh > $(RTL_FAULTS_BAD)/run.log 2>&1; then \
	  cat $(RTL_FAULTS_BAD)/run.log; \
	  echo "rtl-faults-fails: FAIL (the check passed on scripts without COMMAND_STATUS reads)"; exit 1; \
	fi; \
	cat $(RTL_FAULTS_BAD)/run.log; \
	grep -q '^rtl-faults: SURVIVED fault01 ' $(RTL_FAULTS_BAD)/run.log \
	  || { echo "rtl-faults-fails: FAIL (the check failed, but not on a survivor)"; exit 1; }; \
	echo "rtl-faults-fails: PASS (the fault survives scripts without COMMAND_STATUS reads, and the check fails)"

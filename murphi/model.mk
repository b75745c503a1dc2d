# -----------------------------------------------------------------------------
# model.mk : Murphi protocol and pipeline model runs
# -----------------------------------------------------------------------------

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_DIR    := murphi
MODEL_BUILD  := build/murphi
MODEL_THREADS := 2

# Runs that must pass: model file and the constants that differ from it
MODEL_RUNS := protocol pipeline_lanes4 pipeline_lanes2 pipeline_lanes4_gap4 \
              pipeline_lanes4_gap1 pipeline_beat_lanes4 pipeline_beat_lanes2

model_file.protocol             := rct_protocol.m
model_file.pipeline_lanes4      := rct_pipeline.m
model_file.pipeline_lanes2      := rct_pipeline.m
model_set.pipeline_lanes2       := LANES=2
model_file.pipeline_lanes4_gap4 := rct_pipeline.m
model_set.pipeline_lanes4_gap4  := DRAIN_GAP=4
model_file.pipeline_lanes4_gap1 := rct_pipeline.m
model_set.pipeline_lanes4_gap1  := DRAIN_GAP=1
model_file.pipeline_beat_lanes4 := rct_pipeline.m
model_set.pipeline_beat_lanes4  := GAP_PER_BEAT=true
model_file.pipeline_beat_lanes2 := rct_pipeline.m
model_set.pipeline_beat_lanes2  := GAP_PER_BEAT=true LANES=2

# Runs that must stop on the named violation
MODEL_XFAIL := pipeline_beat_gap4 pipeline_lanes2_pace1 pipeline_late_load \
               protocol_flag_cycle2 protocol_no_recheck

model_file.pipeline_beat_gap4    := rct_pipeline.m
model_set.pipeline_beat_gap4     := GAP_PER_BEAT=true DRAIN_GAP=4
model_fail.pipeline_beat_gap4    := drain read misses a contribution
model_file.pipeline_lanes2_pace1 := rct_pipeline.m
model_set.pipeline_lanes2_pace1  := LANES=2 DRAIN_PACE=1
model_fail.pipeline_lanes2_pace1 := drain row mixes two drains
model_file.pipeline_late_load    := rct_pipeline.m
model_set.pipeline_late_load     := LOAD=GROUPS+2
model_fail.pipeline_late_load    := drain row mixes two drains
model_file.protocol_flag_cycle2  := rct_protocol.m
model_set.protocol_flag_cycle2   := FLAG_CYCLE=2
model_fail.protocol_flag_cycle2  := duplicate packet accepted
model_file.protocol_no_recheck   := rct_protocol.m
model_set.protocol_no_recheck    := RECHECK_AT_TEST=false
model_fail.protocol_no_recheck   := launch for a context that has completed

.PHONY: model model-xfail

model: $(MODEL_RUNS:%=model-run-%)

model-xfail: $(MODEL_XFAIL:%=model-xfail-%)

# Copy the model, set its constants, generate and compile the checker
define model-build
mkdir -p $(MODEL_BUILD)
cp $(MODEL_DIR)/$(model_file.$*) $(MODEL_BUILD)/$*.m
for setting in $(model_set.$*); do \
  name=$${setting%%=*}; \
  value=$$(echo "$${setting#*=}" | sed 's/+/ + /g'); \
  sed -i "s/^\(  $$name *:\) [^;]*;/\1 $$value;/" $(MODEL_BUILD)/$*.m; \
  grep -q "^  $$name *: $$value;" $(MODEL_BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
done
$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
endef

model-run-%:
	$(model-build)
	@start=$$(date +%s); \
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: FAILED"; exit 1; \
	fi; \
	echo "$*: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log), $$elapsed s"

model-xfail-%:
	$(model-build)
	@start=$$(date +%s); \
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] || ! grep -q "$(model_fail.$*)" $(MODEL_BUILD)/$*.log; then \
	  tail -n 20 $(MODEL_BUILD)/$*.log; echo "$*: expected violation not found"; exit 1; \
	fi; \
	echo "$*: fails as expected ($(model_fail.$*)), $$(grep -c '^Rule' $(MODEL_BUILD)/$*.log) steps, $$elapsed s"

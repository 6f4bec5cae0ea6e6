# Murphi protocol models, checked with rumur (outside CI)

MODEL_NAMES := line_protocol lookup_pipeline lookup_pipeline_huf bank_turns
MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
	@for name in $(MODEL_NAMES); do \
	  printf '%-16s %s\n' $$name "$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1 | tr -d '\t')"; \
	done

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier) \
  $(MODEL_BUILD)/lookup_pipeline_huf.m

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering \
	  --colour off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering \
	  --colour off --output $@ $<

# The hit-under-fill stepping's lookup pipeline is the same model with HIT_UNDER_FILL set
$(MODEL_BUILD)/lookup_pipeline_huf.m: model/lookup_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  HIT_UNDER_FILL : false;/  HIT_UNDER_FILL : true;/' $< > $@.tmp
	grep -q '^  HIT_UNDER_FILL : true;' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, runs out of time or crashes leaves no log behind
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@

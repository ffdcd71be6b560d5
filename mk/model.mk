# Murphi models of the fill, evict and pipeline ordering rules

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_LIMIT := 300
RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODELS := rop_messages rop_pipeline rop_pipeline_two_slots
MODEL_FAULTS := rop_messages_no_hazard rop_messages_long_link rop_messages_no_hold_buffer rop_pipeline_no_drain rop_pipeline_even_latency

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@cd $(MODEL_BUILD) && for name in $(MODELS); do \
	  echo "$$name"; \
	  status=0; \
	  /usr/bin/time -f "  %e s, %M kB" timeout $(MODEL_LIMIT) ./$$name > $$name.log 2> $$name.time || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "  over $(MODEL_LIMIT) s, the model must be cut down"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$name.log; then \
	    grep -A3 "error trace for" $$name.log; \
	    echo "  failed, trace in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep "rules fired in" $$name.log; \
	  cat $$name.time; \
	done

# Each copy has one rule taken out or one size changed, and must fail.
model-faults: $(addprefix $(MODEL_BUILD)/,$(MODEL_FAULTS))
	@cd $(MODEL_BUILD) && for case in \
	    "rop_messages_no_hazard:fill returns stale data" \
	    "rop_messages_long_link:fill returns stale data" \
	    "rop_messages_no_hold_buffer:deadlock" \
	    "rop_pipeline_no_drain:victim has a blend in flight" \
	    "rop_pipeline_even_latency:bank conflict"; do \
	  name=$${case%%:*}; \
	  expect=$${case#*:}; \
	  echo "$$name"; \
	  timeout $(MODEL_LIMIT) ./$$name > $$name.log 2>&1; \
	  if ! grep -q "$$expect" $$name.log; then \
	    echo "  no \"$$expect\" found, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -A2 "error trace for" $$name.log | tail -n 1; \
	  grep "rules fired in" $$name.log; \
	done

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	cp $< $@

# three lines in two slots behind one bank
$(MODEL_BUILD)/rop_pipeline_two_slots.m: $(MODEL_SOURCE)/rop_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  LINES: .*;/  LINES: 3;/' -e 's/^  SLOTS: .*;/  SLOTS: 2;/' -e 's/^  PIXELS: .*;/  PIXELS: 1;/' $< > $@

$(MODEL_BUILD)/rop_messages_no_hazard.m: $(MODEL_SOURCE)/rop_messages.m | $(MODEL_BUILD)
	sed -e 's/^  HOLD_FILL_ON_HAZARD: .*;/  HOLD_FILL_ON_HAZARD: false;/' $< > $@

$(MODEL_BUILD)/rop_messages_long_link.m: $(MODEL_SOURCE)/rop_messages.m | $(MODEL_BUILD)
	sed -e 's/^  LINK_DEPTH: .*;/  LINK_DEPTH: 2;/' $< > $@

$(MODEL_BUILD)/rop_messages_no_hold_buffer.m: $(MODEL_SOURCE)/rop_messages.m | $(MODEL_BUILD)
	sed -e 's/^  HOLD_BUFFER: .*;/  HOLD_BUFFER: false;/' $< > $@

$(MODEL_BUILD)/rop_pipeline_no_drain.m: $(MODEL_SOURCE)/rop_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  DRAIN_ON_MISS: .*;/  DRAIN_ON_MISS: false;/' $< > $@

$(MODEL_BUILD)/rop_pipeline_even_latency.m: $(MODEL_BUILD)/rop_pipeline_two_slots.m
	sed -e 's/^  ENTRIES: .*;/  ENTRIES: 3;/' -e 's/^  BLEND_STAGES: .*;/  BLEND_STAGES: 3;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODELS) $(MODEL_FAULTS)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

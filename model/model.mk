# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_LIMIT := 300
RUMUR := rumur --threads 2 --pack-state off

.PHONY: model model-variants

# Arguments: run name, model, sed script that sets its sizes or switches. Every
# substitution in the script must change exactly one line.
define model_build
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || apt-get install -y rumur
	sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
	@test "$$(diff model/$(2).m $(MODEL_BUILD)/$(1).m | grep -c '^>')" -eq "$$(printf '%s' '$(3)' | grep -o 's/^' | wc -l)" \
	  || { echo "$(1): sed script does not match the model"; exit 1; }
	$(RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# A run must end inside the limit with no error.
define model_pass
	$(call model_build,$(1),$(2),$(3))
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  echo "$(1): $$(grep -A6 '^Status' $(MODEL_BUILD)/$(1).log | tr -d '\t' | grep -v '^$$' | sed -n '2p;4p' | paste -sd ' ')"; \
	  if [ $$status -eq 124 ]; then echo "$(1): over $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): failed, see $(MODEL_BUILD)/$(1).log"; exit 1; fi
endef

# A variant must fail with one of the given errors. The verifier runs two threads, so
# which error it meets first can change from run to run.
define model_fail
	$(call model_build,$(1),$(2),$(3))
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  if grep -qE '$(4)' $(MODEL_BUILD)/$(1).log; then echo "$(1): fails with '$(4)' as expected"; \
	  else echo "$(1): expected '$(4)', see $(MODEL_BUILD)/$(1).log"; exit 1; fi
endef

model:
	$(call model_pass,message,message,)
	$(call model_pass,message_two_quads,message,s/^  SKID: 2; /  SKID: 1; /;s/^  MAXQ: 1; /  MAXQ: 2; /)
	$(call model_pass,slice_pipeline,slice_pipeline,)
	$(call model_pass,slice_pipeline_head1,slice_pipeline,s/^  HEAD: 2; /  HEAD: 1; /)
	$(call model_pass,slice_pipeline_three,slice_pipeline,s/^  SOURCES: 2;/  SOURCES: 3;/;s/^  QUEUE: 2; /  QUEUE: 1; /;s/^  HEAD: 2; /  HEAD: 1; /;s/^  MAXQ: 2; /  MAXQ: 1; /)

# VARIANTS

# Each variant takes away one part of the design or of the skid hold and must fail.
# Without a working hold the engines could lap the sequence space, so those variants
# keep them inside it and look for the failure there.
model-variants:
	$(call model_fail,no_floor,slice_pipeline,s/^  FLOOR: true;/  FLOOR: false;/,quad issued ahead)
	$(call model_fail,bound_from_registers,slice_pipeline,s/^  BOUND_FROM_NEXT: true;/  BOUND_FROM_NEXT: false;/,eligible head is not its own bound)
	$(call model_fail,refill_lag_two,slice_pipeline,s/^  HEAD: 2; /  HEAD: 1; /;s/^  REFILL_LAG: 3; /  REFILL_LAG: 2; /,floor trails its queue past the refill)
	$(call model_fail,no_hold,message,s/^  HOLD: true;/  HOLD: false;/;s/^  STAY_IN_SPACE: false;/  STAY_IN_SPACE: true;/,quad issued ahead|a drain move while quads remain)
	$(call model_fail,hold_past_limit,message,s/^  SPAN_LIMIT: WINDOW - ENGINES; /  SPAN_LIMIT: WINDOW - ENGINES + 1;/;s/^  STAY_IN_SPACE: false;/  STAY_IN_SPACE: true;/,quad issued ahead|a drain move while quads remain|oldest bound (of a slice )?moved backward|oldest bound not newer)

MODEL_BUILD := build/murphi
MODEL_THREADS ?= 4
MODEL_BREAK ?=

# each run: name, model, then the constants that it overrides
MODEL_RUNS := \
  clocks:messages:STOPS=3,STOPS_EACH=3,STOP_REQUESTS=0,TRIGGERS=0,RX_READS=0,TX_ACCESSES=0,PULSES=0 \
  pulses:messages:TRIGGERS=0,RX_READS=0 \
  records:messages:TX_ACCESSES=0,PULSES=0 \
  pipeline:pipeline:

.PHONY: model

# MODEL_BREAK=NAME sets that constant false in every model that has it, to
# show the counterexample that the rule guards against
model: murphi/messages.m murphi/pipeline.m
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	if [ -n "$(MODEL_BREAK)" ] && ! grep -q "^  $(MODEL_BREAK) : true;" murphi/messages.m murphi/pipeline.m; then \
	  echo "model: no constant $(MODEL_BREAK)"; exit 1; \
	fi; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; model=$${rest%%:*}; settings=$${rest#*:}; \
	  if [ -n "$(MODEL_BREAK)" ] && ! grep -q "^  $(MODEL_BREAK) : true;" murphi/$$model.m; then continue; fi; \
	  source=$(MODEL_BUILD)/$$name.m; \
	  cp murphi/$$model.m $$source; \
	  for setting in $$(echo $$settings $(MODEL_BREAK:%=%=false) | tr ',' ' '); do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$key : " $$source || { echo "model: $$name has no constant $$key"; exit 1; }; \
	    sed -i "s/^  $$key : .*;/  $$key : $$value;/" $$source; \
	  done; \
	  rumur --quiet --deadlock-detection off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $$source; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: $$name"; \
	  start=$$(date +%s); \
	  status=0; \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -v 'thread [0-9]*:' $(MODEL_BUILD)/$$name.log | grep -A2 'error trace for\|^Status\|State Space' | grep -v '^--$$\|^\s*$$' || true; \
	  grep 'property .* violated' $(MODEL_BUILD)/$$name.log || true; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || { echo "model: $$name failed, trace in $(MODEL_BUILD)/$$name.log"; exit 1; }; \
	done

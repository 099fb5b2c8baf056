# model checks of the dispatcher protocol, run outside CI

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16

# variant name: model, stepping, broken rule
MODEL_RUNS := messages-a0 messages-b1 pipeline-a0 pipeline-b1
MODEL_FAULTS := messages-a0-broken1 messages-a0-broken2 messages-b1-broken3 \
  pipeline-a0-broken1 pipeline-b1-broken2 pipeline-b1-broken3

model_file = $(MODEL_SRC)/dispatch_$(word 1,$(subst -, ,$(1))).m
model_b1 = $(if $(filter b1,$(word 2,$(subst -, ,$(1)))),true,false)
model_broken = $(patsubst broken%,%,$(or $(word 3,$(subst -, ,$(1))),broken0))
model_deadlock = $(if $(filter pipeline,$(word 1,$(subst -, ,$(1)))),stuck,stuttering)

.PHONY: model model-faults
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_OUT)/%.m) $(MODEL_FAULTS:%=$(MODEL_OUT)/%.m)

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT)/%.m: $(MODEL_SRC)/dispatch_messages.m $(MODEL_SRC)/dispatch_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/^  B1 : .*;/  B1 : $(call model_b1,$*);/' \
	    -e 's/^  BROKEN : .*;/  BROKEN : $(call model_broken,$*);/' \
	    $(call model_file,$*) > $@

$(MODEL_OUT)/%.exe: $(MODEL_OUT)/%.m
	rumur --deadlock-detection $(call model_deadlock,$*) --threads $(MODEL_THREADS) \
	  --output $(MODEL_OUT)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_OUT)/$*.c -lpthread

# a run past five minutes fails
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.exe
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, .* rules fired" $@

# every broken rule must give an error trace
model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.exe)
	@for run in $(MODEL_FAULTS); do \
	  if timeout 300 $(MODEL_OUT)/$$run.exe > $(MODEL_OUT)/$$run.log 2>&1; then \
	    echo "$$run: no error found"; exit 1; \
	  fi; \
	  printf '%s:' $$run; grep -A2 "error trace for the error" $(MODEL_OUT)/$$run.log | grep -v '^\s*$$' | tail -1; \
	done

# MODEL CHECKING
MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_SOURCE)/../build/murphi)
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

MODEL_RUNS := protocol-one-group protocol-two-groups pipeline-two-words pipeline-three-words

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)

# SIZE SETTINGS
# The clock edge of the pipeline model is always enabled, so its hold bound and
# conservation invariant stand in for deadlock detection.
model-protocol-one-group: MODEL_NAME := protocol
model-protocol-one-group: MODEL_SIZES :=
model-protocol-one-group: MODEL_DEADLOCK := stuttering

model-protocol-two-groups: MODEL_NAME := protocol
model-protocol-two-groups: MODEL_SIZES := GROUP_COUNT=2 LENGTH=1 CHILD_COUNT=1
model-protocol-two-groups: MODEL_DEADLOCK := stuttering

model-pipeline-two-words: MODEL_NAME := pipeline
model-pipeline-two-words: MODEL_SIZES :=
model-pipeline-two-words: MODEL_DEADLOCK := off

model-pipeline-three-words: MODEL_NAME := pipeline
model-pipeline-three-words: MODEL_SIZES := WORD_COUNT=3 DRAINS=false MISMATCH_LIMIT=1
model-pipeline-three-words: MODEL_DEADLOCK := off

# RUN
# A size setting that matches no constant fails the run, so no setting is
# silently left at its default.
$(MODEL_RUNS:%=model-%): model-%:
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach size,$(MODEL_SIZES),-e 's/^\(  $(word 1,$(subst =, ,$(size))) : \)[^;]*;/\1$(word 2,$(subst =, ,$(size)));/') \
	  $(MODEL_SOURCE)/$(MODEL_NAME).m > $(MODEL_BUILD)/$*.m
	@for size in $(MODEL_SIZES); do \
	  grep -q "^  $${size%%=*} : $${size#*=};" $(MODEL_BUILD)/$*.m || { echo "$*: size $$size not applied"; exit 1; }; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, exceeded $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL after $$seconds s, see $(MODEL_BUILD)/$*.log"; \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | tail -1; exit 1; \
	else \
	  echo "$*: PASS, $$states in $$seconds s"; \
	fi

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SRC := model/murphi
MODEL_OUT := build/model

# runs that must pass
MODEL_PASS := messages messages_rows3 pipeline pipeline_rows3

# runs with one decision taken back or a bound lowered, each must fail with its counterexample
MODEL_FAIL := busy_with_image_start busy_with_partial_patch reader_idle_after_last_beat pending_from_idle \
	pending_without_acknowledge abort_before_buffered_row drain_inside_ref_pass reader_wait_two

MODEL_BASE_messages := bank_messages
MODEL_BASE_messages_rows3 := bank_messages
MODEL_BASE_pipeline := bank_pipeline
MODEL_BASE_pipeline_rows3 := bank_pipeline
MODEL_BASE_busy_with_image_start := bank_messages
MODEL_BASE_busy_with_partial_patch := bank_messages
MODEL_BASE_reader_idle_after_last_beat := bank_messages
MODEL_BASE_pending_from_idle := bank_messages
MODEL_BASE_pending_without_acknowledge := bank_messages
MODEL_BASE_abort_before_buffered_row := bank_pipeline
MODEL_BASE_drain_inside_ref_pass := bank_pipeline
MODEL_BASE_reader_wait_two := bank_pipeline

# three rows put all three requesters on the banks at once, and the liveness proof then takes over 20 minutes
MODEL_ROWS3 := -e 's/^  ROWS: 2;/  ROWS: 3;/'
MODEL_NO_LIVENESS := -e '/^liveness/d'

MODEL_EDIT_messages := -e ''
MODEL_EDIT_messages_rows3 := $(MODEL_ROWS3)
MODEL_EDIT_pipeline := -e ''
MODEL_EDIT_pipeline_rows3 := $(MODEL_ROWS3) $(MODEL_NO_LIVENESS)
MODEL_EDIT_busy_with_image_start := -e 's/^  BUSY_AFTER_IMAGE_START: true;/  BUSY_AFTER_IMAGE_START: false;/'
MODEL_EDIT_busy_with_partial_patch := -e 's/^  BUSY_IS_ENGINE_WORK: true;/  BUSY_IS_ENGINE_WORK: false;/'
MODEL_EDIT_reader_idle_after_last_beat := \
	-e 's/^  READER_TAKES_IMAGE_WHILE_DRAINING: true;/  READER_TAKES_IMAGE_WHILE_DRAINING: false;/'
MODEL_EDIT_pending_from_idle := -e 's/^  PENDING_BY_COUNT: true;/  PENDING_BY_COUNT: false;/'
MODEL_EDIT_pending_without_acknowledge := -e 's/ | ring.request != ring.acknowledge_sync;/;/'
MODEL_EDIT_abort_before_buffered_row := -e 's/^  FLUSH_ON_DROP: true;/  FLUSH_ON_DROP: false;/' \
	$(MODEL_ROWS3) $(MODEL_NO_LIVENESS)
MODEL_EDIT_drain_inside_ref_pass := -e 's/^  DRAIN_BETWEEN_REF_PASSES: true;/  DRAIN_BETWEEN_REF_PASSES: false;/'
MODEL_EDIT_reader_wait_two := -e 's/^  READER_WAIT: 3;/  READER_WAIT: 2;/' $(MODEL_ROWS3) $(MODEL_NO_LIVENESS)

MODEL_EXPECT_busy_with_image_start := writer overwrites a row that is not free
MODEL_EXPECT_busy_with_partial_patch := patch dropped as too early outside the azimuth pass
MODEL_EXPECT_reader_idle_after_last_beat := image_start while the reader is busy
MODEL_EXPECT_pending_from_idle := pending cleared before the word is in the reference store
MODEL_EXPECT_pending_without_acknowledge := REF_DATA write while the bridge holds the previous one
MODEL_EXPECT_abort_before_buffered_row := row written out of order
MODEL_EXPECT_drain_inside_ref_pass := one reference pass reads two values of a word
MODEL_EXPECT_reader_wait_two := reader refused its bank too often in a row

MODEL_RUNS := $(MODEL_PASS) $(MODEL_FAIL)

# a run whose edit does not change its base model fails here
$(MODEL_RUNS:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/%.m: $(MODEL_SRC)/bank_messages.m $(MODEL_SRC)/bank_pipeline.m \
		$(MODEL_SRC)/model.mk
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_OUT)
	sed $(MODEL_EDIT_$*) $(MODEL_SRC)/$(MODEL_BASE_$*).m > $@
	@test "$(MODEL_EDIT_$*)" = "-e ''" || ! cmp -s $(MODEL_SRC)/$(MODEL_BASE_$*).m $@ \
		|| { echo "$*: edit left the model unchanged"; rm -f $@; exit 1; }

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_RUNS:%=$(MODEL_OUT)/%): $(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

define model_pass
	@echo "model $(1)"
	@$(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || { tail -40 $(MODEL_OUT)/$(1).log; exit 1; }
	@grep -q "No error found" $(MODEL_OUT)/$(1).log
	@grep "states, " $(MODEL_OUT)/$(1).log

endef

define model_fail
	@echo "model $(1), expecting: $(MODEL_EXPECT_$(1))"
	@if $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; then echo "$(1): no counterexample"; exit 1; fi
	@grep -q "$(MODEL_EXPECT_$(1))" $(MODEL_OUT)/$(1).log || { tail -40 $(MODEL_OUT)/$(1).log; exit 1; }
	@grep "states, " $(MODEL_OUT)/$(1).log

endef

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%)
	$(foreach run,$(MODEL_PASS),$(call model_pass,$(run)))
	$(foreach run,$(MODEL_FAIL),$(call model_fail,$(run)))

# ====================================================================
# model.mk    protocol models and reference model checks
# ====================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         := rumur

export MODEL_THREADS MODEL_CFLAGS

.PHONY: model model-cases model-reference model-install

model: $(MODEL_BUILD)/messages.ok $(MODEL_BUILD)/combiner.ok model-cases

model-install:
	apt-get update
	apt-get install -y rumur

# --------------------------------------------------------------------
# Checked models
# --------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.ok: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log
	touch $@

# --------------------------------------------------------------------
# Counterexamples, one rule switched off each
# --------------------------------------------------------------------

MODEL_CASES := \
  messages.DISPATCH_WAITS_FOR_OPEN \
  messages.OPEN_AFTER_WAITING_SEGMENT \
  messages.LAST_AFTER_OTHERS \
  messages.REOPEN_AFTER_LAST_OUT \
  messages.MESSAGE_SEQUENCE_CHECK \
  messages.IDENTITY_NOT_SEQ_LO \
  messages.IDENTITY_COUNT \
  messages.COUNT_BEFORE_NEXT_OPEN \
  messages.IDENTITY_PER_SLOT \
  messages.COMPLETE_AT_OR_ABOVE \
  combiner.ONE_OPERATION_AT_A_TIME \
  combiner.CAPTURE_IN_READ_CYCLE \
  combiner.DISPATCH_WAITS_FOR_OPEN \
  combiner.OPEN_AFTER_WAITING_SEGMENT \
  combiner.PENDING_BIT

EXPECT_messages.DISPATCH_WAITS_FOR_OPEN    := segment of a correct record rejected at dispatch
EXPECT_messages.OPEN_AFTER_WAITING_SEGMENT := partial of a replaced record added to the new record
EXPECT_messages.LAST_AFTER_OTHERS          := deadlock
EXPECT_messages.REOPEN_AFTER_LAST_OUT      := TAGREQ of a replaced record
EXPECT_messages.MESSAGE_SEQUENCE_CHECK     := partial of a replaced record added to the new record
EXPECT_messages.IDENTITY_NOT_SEQ_LO        := partial of a replaced record added to the new record
EXPECT_messages.IDENTITY_COUNT             := partial of a replaced record added to the new record
EXPECT_messages.COUNT_BEFORE_NEXT_OPEN     := partial of a replaced record added to the new record
EXPECT_messages.IDENTITY_PER_SLOT          := an OPEN is deferred only by segments of its own slot
EXPECT_messages.COMPLETE_AT_OR_ABOVE       := deadlock
EXPECT_combiner.ONE_OPERATION_AT_A_TIME    := accumulator update lost
EXPECT_combiner.CAPTURE_IN_READ_CYCLE      := TAGREQ of a replaced record
EXPECT_combiner.DISPATCH_WAITS_FOR_OPEN    := dispatcher read a stale record control word
EXPECT_combiner.OPEN_AFTER_WAITING_SEGMENT := dispatcher read the new record for a segment of the old one
EXPECT_combiner.PENDING_BIT                := a waiting TAGREQ is held by the pending bit

# A segment of another slot can hold the combiner-wide era only from the
# fourth record on.
SIZES_messages.IDENTITY_PER_SLOT           := RECORDS=4

model-cases: $(MODEL_CASES:%=$(MODEL_BUILD)/cases/%.ok)

$(MODEL_BUILD)/cases/%.ok: $(MODEL_DIR)/run_case.sh
	@mkdir -p $(MODEL_BUILD)/cases
	rm -f $@
	sh $(MODEL_DIR)/run_case.sh $(MODEL_DIR)/$(basename $*).m $(patsubst .%,%,$(suffix $*)) \
	  "$(EXPECT_$*)" $(MODEL_BUILD)/cases $(SIZES_$*)
	touch $@

$(MODEL_BUILD)/cases/messages.%.ok: $(MODEL_DIR)/messages.m
$(MODEL_BUILD)/cases/combiner.%.ok: $(MODEL_DIR)/combiner.m

# --------------------------------------------------------------------
# Python reference model
# --------------------------------------------------------------------

model-reference:
	python3 $(MODEL_DIR)/test_model.py

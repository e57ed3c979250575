# Protocol models: make model builds and runs every check under build/model/
MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT := 300

# Each run names its source, the constants that it overrides and what the
# checker must report: pass, or the text of the error that a planted fault has
# to raise.
MODEL_RUNS := order order_deep release release_full_depth \
  order_pooled_credits order_no_batch_age order_no_batch_age_busy_input order_no_lone_run \
  order_youngest_refill order_shared_slot order_any_slice_pull order_grant_limit \
  release_grant_limit release_ignore_buffer

DEEP := SLICE_COUNT=1 SLOTS=4 RUNS=4

order_SOURCE := hj_order
order_EXPECT := pass

order_deep_SOURCE := hj_order
order_deep_SET := $(DEEP)
order_deep_EXPECT := pass

release_SOURCE := hj_release
release_EXPECT := pass

release_full_depth_SOURCE := hj_release
release_full_depth_SET := BUFFER_DEPTH=4 FAR_BEATS=0
release_full_depth_EXPECT := pass

order_pooled_credits_SOURCE := hj_order
order_pooled_credits_SET := $(DEEP) FAULT_POOLED_CREDITS=1
order_pooled_credits_EXPECT := pair queue overflow

order_no_batch_age_SOURCE := hj_order
order_no_batch_age_SET := FAULT_NO_BATCH_AGE=1
order_no_batch_age_EXPECT := deadlock

order_no_batch_age_busy_input_SOURCE := hj_order
order_no_batch_age_busy_input_SET := FAULT_NO_BATCH_AGE=1 INPUT_STOPS=0
order_no_batch_age_busy_input_EXPECT := deadlock

order_no_lone_run_SOURCE := hj_order
order_no_lone_run_SET := FAULT_NO_LONE_RUN=1
order_no_lone_run_EXPECT := deadlock

order_youngest_refill_SOURCE := hj_order
order_youngest_refill_SET := $(DEEP) FAULT_YOUNGEST_REFILL=1
order_youngest_refill_EXPECT := pair waits behind more than one younger run

order_shared_slot_SOURCE := hj_order
order_shared_slot_SET := FAULT_SHARED_SLOT=1
order_shared_slot_EXPECT := slot given twice

order_any_slice_pull_SOURCE := hj_order
order_any_slice_pull_SET := FAULT_ANY_SLICE_PULL=1
order_any_slice_pull_EXPECT := row out of probe order

order_grant_limit_SOURCE := hj_order
order_grant_limit_SET := $(DEEP) FAULT_GRANT_LIMIT=1
order_grant_limit_EXPECT := write buffer overflow

release_grant_limit_SOURCE := hj_release
release_grant_limit_SET := FAULT_GRANT_LIMIT=1
release_grant_limit_EXPECT := write buffer overflow

release_ignore_buffer_SOURCE := hj_release
release_ignore_buffer_SET := FAULT_IGNORE_BUFFER=1
release_ignore_buffer_EXPECT := write buffer overflow

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).ok)
	@cat $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).ok)

# A run's model is its source with the listed constants replaced. An override
# that matches no constant is an error, so that a renamed constant cannot turn
# a planted fault into a clean run.
.SECONDEXPANSION:
$(MODEL_DIR)/%.m: model/$$($$*_SOURCE).m model/model.mk
	@mkdir -p $(MODEL_DIR)
	cp $< $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.tmp || { echo "model: no constant $$name in $<"; exit 1; }; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Checkers run one at a time, because each one takes MODEL_THREADS cores.
$(MODEL_DIR)/%.ok: $(MODEL_DIR)/%.checker
	@rm -f $@
	@status=0; \
	flock $(MODEL_DIR)/.lock timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ "$($*_EXPECT)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ] || ! grep -q '$($*_EXPECT)' $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL, planted fault not reported as '$($*_EXPECT)'"; exit 1; \
	fi; \
	echo "model $*: ok ($($*_EXPECT), $$explored)" > $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.checker

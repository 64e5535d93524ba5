# Murphi models of the mask cache protocol

BUILD ?= /var/cache/mslsu/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
PYTHON ?= python3

MODELS := l2_link mask_pipeline

# Broken rules and the errors each may produce. The checker searches in
# parallel, so the first error found can differ from run to run.
l2_link_MUTANTS := \
	1:deadlock|new_request_served_before_an_old_one \
	2:response_from_before_a_core_reset \
	3:deadlock \
	4:FIFO_pointer_cleared_while_the_other_side_runs \
	5:FIFO_pointer_cleared_while_the_other_side_runs \
	6:deadlock|FIFO_pointer_cleared_while_the_other_side_runs
mask_pipeline_MUTANTS := \
	1:R5_took_bank_data_that_T3_did_not_read|stale_mask_line|latest_mask_line_is_held \
	2:write_buffer_full|stale_mask_line|latest_mask_line_is_held \
	3:stale_mask_line|latest_mask_line_is_held \
	4:stale_mask_line|latest_mask_line_is_held \
	5:stale_mask_line|latest_mask_line_is_held \
	6:write_buffer_full \
	7:stale_mask_line|latest_mask_line_is_held \
	8:two_accesses_to_one_bank \
	9:stale_mask_line|latest_mask_line_is_held \
	10:deadlock|write_buffer_full \
	11:L2_does_not_hold_the_latest_line|latest_mask_line_is_held|two_accesses_to_one_bank \
	12:replay_buffer_full \
	13:left_for_A6_twice

.PHONY: model models mutants mutant-checks rates clean
.SECONDARY:

model: models mutants rates

models: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes when the checker exits cleanly; the log keeps the counts
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@/usr/bin/time -f "%e s" -o $(BUILD)/$*.time $< > $@.partial 2>&1 \
		|| { sed -n '/error trace/,$$p' $@.partial | head -60; exit 1; }
	@mv $@.partial $@
	@grep -a -E "states, .* rules fired" $@ | sed 's/^\s*/  /'
	@sed 's/^/  run time /' $(BUILD)/$*.time

# Each broken rule must make its model fail with the expected error. Most
# variants fail within a second, so compiling them dominates and runs in
# parallel.
mutants:
	@$(MAKE) --no-print-directory -j 8 mutant-checks

mutant-checks: $(foreach model,$(MODELS),$(foreach mutant,$($(model)_MUTANTS),$(BUILD)/mutants/$(model).$(firstword $(subst :, ,$(mutant))).checked))

$(BUILD)/mutants/%.checked: $(MODELS:%=%.m)
	@mkdir -p $(BUILD)/mutants
	@model=$(basename $*); number=$(subst .,,$(suffix $*)); \
	expected=$$(echo "$($(basename $*)_MUTANTS)" | tr ' ' '\n' | sed -n "s/^$$number://p" | tr '_' ' '); \
	sed "s/^  MUTATION: 0;/  MUTATION: $$number;/" $$model.m > $(BUILD)/mutants/$*.m; \
	$(RUMUR) --output $(BUILD)/mutants/$*.c $(BUILD)/mutants/$*.m 2> /dev/null; \
	$(CC) $(CFLAGS) -o $(BUILD)/mutants/$* $(BUILD)/mutants/$*.c -lpthread; \
	if $(BUILD)/mutants/$* > $(BUILD)/mutants/$*.log 2>&1; then \
		echo "$$model mutation $$number was not detected"; exit 1; \
	fi; \
	if ! grep -a -q -E "$$expected" $(BUILD)/mutants/$*.log; then \
		echo "$$model mutation $$number failed for another reason"; exit 1; \
	fi; \
	echo "$$model mutation $$number detected: $$(grep -a -o -E "$$expected" $(BUILD)/mutants/$*.log | head -1)"; \
	touch $@

rates:
	@$(PYTHON) issue_rate.py

clean:
	rm -rf $(BUILD)

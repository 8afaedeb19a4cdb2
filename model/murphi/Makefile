# Link and free-list protocol models, checked with rumur

BUILD ?= $(abspath $(CURDIR)/../../build/model)
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
RUMURFLAGS = --threads $(THREADS) --pack-state off --set-capacity 536870912
CFLAGS = -O3 -mcx16 -pthread
TIME_LIMIT = 300

MODELS = link_messages link_pipeline

# Each variant drops one hazard rule or one forward and must fail. The message model has no negative run for the
# pop rule, because its pop and splice are single atomic steps and cannot meet at one clock edge.
NEGATIVE = pipeline_no_pop_wait pipeline_no_first_wait messages_no_first_wait pipeline_no_taken_forward

.PHONY: all negative clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

negative: $(NEGATIVE:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/link_%.m: link_%.m | $(BUILD)
	cp $< $@

$(BUILD)/%_no_pop_wait.m: link_%.m | $(BUILD)
	sed 's/^  POP_WAITS_FOR_SPLICE: true;/  POP_WAITS_FOR_SPLICE: false;/' $< > $@
	grep -q '^  POP_WAITS_FOR_SPLICE: false;' $@

$(BUILD)/%_no_first_wait.m: link_%.m | $(BUILD)
	sed 's/^  FIRST_WAITS_FOR_APPEND: true;/  FIRST_WAITS_FOR_APPEND: false;/' $< > $@
	grep -q '^  FIRST_WAITS_FOR_APPEND: false;' $@

# the chain follow forwards the issued write only, which must fail
$(BUILD)/%_no_taken_forward.m: link_%.m | $(BUILD)
	sed 's/^  FOLLOW_FORWARDS_TAKEN: true;/  FOLLOW_FORWARDS_TAKEN: false;/' $< > $@
	grep -q '^  FOLLOW_FORWARDS_TAKEN: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# a model passes only with a clean exit and rumur's own verdict, inside the time limit
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$*.log; \
	grep -A2 '^State Space Explored' $(BUILD)/$*.log | tail -1; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$*.log
	touch $@

# a negative variant passes only when rumur reports an error trace, not on a timeout
$(BUILD)/%.fail: $(BUILD)/%.bin
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status" | tee -a $(BUILD)/$*.log; \
	test $$status -ne 0 -a $$status -ne 124 && grep -q 'error(s) found' $(BUILD)/$*.log
	sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$*.log > $(BUILD)/$*.trace
	sed -n '3p' $(BUILD)/$*.trace
	touch $@

clean:
	rm -rf $(BUILD)

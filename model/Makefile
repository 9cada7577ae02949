BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
TIME_LIMIT = 300

MODELS = tc_messages tc_slice_pipe
CHECKS = $(MODELS:%=%.check)

.PHONY: all clean $(CHECKS) reference

all: $(CHECKS) reference

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that stops on the time limit, or ends without its verdict, fails
$(CHECKS): %.check: $(BUILD)/%
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(BUILD)/$*.log; \
	  echo "$*: FAILED (log in $(BUILD)/$*.log)"; exit 1; \
	fi
	@echo "$*: $$(tail -1 $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

reference:
	python3 tc_ref.py --selftest

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)

# =============================================================================
# Makefile
# Protocol model checks
# =============================================================================

BUILD   ?= ../build/model
MODELS  := table_pipeline table_pipeline_pair register_handshake
RUMUR   ?= rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 4
LIMIT   := 300

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# Every model always has a clock edge enabled, so a hang is found by its
# liveness properties and the stuck-state search is turned off.
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@if timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 && grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1; \
	  touch $@; \
	else \
	  grep -v "^[[:space:]]*thread" $(BUILD)/$*.log | tail -n 40; \
	  echo "$*: failed or ran past $(LIMIT) s"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)

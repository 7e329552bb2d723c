# ---------------------------------------------------------------------------
# model.mk
# Murphi models of the brick-table protocol
# ---------------------------------------------------------------------------

MODEL_NAMES    := brick_messages brick_pipeline
MODEL_BUILD    := build/model
MODEL_SOURCES  := $(MODEL_NAMES:%=model/%.m)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_LOGS     := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

RUMUR          ?= rumur
MODEL_THREADS  ?= 4
MODEL_CFLAGS   := -O2 -mcx16
MODEL_SECONDS  := 300

.PHONY: model

model: $(MODEL_LOGS)

# Generate and compile each checker
$(MODEL_CHECKERS:%=%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_CHECKERS): %: %.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each checker. A checker that finds an error, or runs past the
# five-minute budget, fails the target and keeps its trace in the .run file.
$(MODEL_LOGS): %.log: %
	@echo "model: checking $(notdir $<)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $*.run 2>&1; status=$$?; \
	grep -v -E 'states explored|liveness constraints proved' $*.run | tail -n 12; \
	echo "model: $(notdir $<) exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && mv $*.run $@

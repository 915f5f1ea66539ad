# Murphi models, checked with rumur outside CI
BUILD ?= ../build/model
THREADS ?= 4
MODELS := bitmap_port window_messages

.PHONY: all
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) $< -o $@

$(BUILD)/%.bin: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes counts as failed
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout 300 $< > $@.tmp 2>&1
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@

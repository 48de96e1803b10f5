# Protocol models, run outside CI
BUILD   ?= ../build/nakuru_hcs/model
THREADS ?= 4
RUMUR   ?= rumur
MODELS  := messages pipeline

.PHONY: all check $(MODELS)

all: $(MODELS)

# build and run each model: no error may be found
messages: messages.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) -o $(BUILD)/messages.c messages.m
	cc -O2 -mcx16 -o $(BUILD)/messages $(BUILD)/messages.c -lpthread
	$(BUILD)/messages

pipeline: pipeline.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection off --threads $(THREADS) -o $(BUILD)/pipeline.c pipeline.m
	cc -O2 -mcx16 -o $(BUILD)/pipeline $(BUILD)/pipeline.c -lpthread
	$(BUILD)/pipeline

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases
CC := gcc
CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic
CASE_NAMES := workload three_pass recipes edges mask_words wide

.PHONY: all cases check clean

all: $(BUILD)/make_cases $(BUILD)/check_model

$(BUILD):
	mkdir -p $@

$(BUILD)/make_cases: make_cases.c kohuhu_model.c kohuhu_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ make_cases.c kohuhu_model.c

$(BUILD)/check_model: check_model.c | $(BUILD)
	$(CC) $(CFLAGS) -o $@ check_model.c

cases: $(BUILD)/make_cases
	mkdir -p $(CASES)
	$(BUILD)/make_cases $(CASES)

# The vectors are regenerated, checked against the pairwise form and compared with the committed files.
check: all
	$(BUILD)/check_model rounding
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(BUILD)/make_cases $(BUILD)/cases
	$(BUILD)/check_model vectors $(addprefix $(BUILD)/cases/,$(CASE_NAMES))
	diff -r $(CASES) $(BUILD)/cases
	@echo "model check: PASS"

clean:
	rm -rf $(BUILD)

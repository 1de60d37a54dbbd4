SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
THREADS ?= 4
PYTHON ?= python3
BUILD ?= $(ROOT)/build
OUT ?= $(BUILD)/rotate_rtl/unit
SEEDS ?= 1 2 3 4

include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

BENCH := tests/unit/rotate
FILES := -f $(BENCH)/files.f
RUNS := isolated:plain loaded:plain stream:long stress:mixed held:plain loaded:small

mode_of = $(firstword $(subst :, ,$(1)))
case_of = $(lastword $(subst :, ,$(1)))

.PHONY: all cases verilator simulator
all: verilator simulator

# CASES
cases:
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/plain --seed 1 --steps 4 --plain
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/long --seed 3 --steps 10 --plain
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/mixed --seed 2 --steps 12 --errors
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/small --seed 4 --steps 8 --small

# VERILATOR
verilator: cases
	cd $(ROOT) && verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique $(FILES) --top-module tb_rotate -Mdir $(OUT)/obj \
	  > $(OUT)/build.log 2>&1 || { tail -n 20 $(OUT)/build.log; exit 1; }
	cd $(ROOT) && status=0; for run in $(RUNS); do for seed in $(SEEDS); do \
	  mode=$${run%%:*}; case_name=$${run#*:}; log=$(OUT)/$$mode.$$case_name.$$seed.log; \
	  if $(OUT)/obj/Vtb_rotate +case=$(OUT)/$$case_name +mode=$$mode +seed=$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  then grep -h "^PASS\|^FIGURE" $$log; \
	  else echo "$$mode run on $$case_name, seed $$seed:"; grep -h -m 10 "MISMATCH\|MISS\|FAIL\|Error" $$log; status=1; fi; \
	  done; done; exit $$status
	cd $(ROOT) && if $(OUT)/obj/Vtb_rotate +case=$(OUT)/plain +mode=isolated +corrupt=1 > $(OUT)/corrupt.log 2>&1; \
	  then echo "the bench passed with a wrong expected code"; exit 1; \
	  else echo "wrong expected code: failed as it must ($$(grep -c MISMATCH $(OUT)/corrupt.log) mismatches)"; fi

# SIMULATOR
simulator: cases
	cd $(ROOT) && $(foreach run,$(RUNS), \
	  $(call run_simulation,$(FILES) +case=$(OUT)/$(call case_of,$(run)) +mode=$(call mode_of,$(run)) +seed=5,tb_rotate,,$(OUT)/sim_$(subst :,_,$(run)).log) && \
	  grep -h "^PASS\|^FIGURE" $(OUT)/sim_$(subst :,_,$(run)).log && ) true
	cd $(ROOT) && if ( $(call run_simulation,$(FILES) +case=$(OUT)/plain +mode=isolated +corrupt=1,tb_rotate,,$(OUT)/sim_corrupt.log) ) > /dev/null 2>&1; \
	  then echo "the bench passed with a wrong expected code"; exit 1; \
	  else echo "wrong expected code: failed as it must ($$(grep -c MISMATCH $(OUT)/sim_corrupt.log) mismatches)"; fi

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
THREADS ?= 4
PYTHON ?= python3
BUILD ?= $(ROOT)/build
OUT ?= $(BUILD)/rotate_rtl/unit
SEEDS ?= 1 2 3 4

include $(ROOT)/tools/tools.mk

BENCH := tests/unit/rotate
FILES := -f $(BENCH)/files.f
MODES := isolated loaded stream stress held

case_of = $(if $(filter stress,$(1)),mixed,$(if $(filter stream,$(1)),long,plain))

.PHONY: all cases verilator simulator
all: verilator simulator

# CASES
cases:
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/plain --seed 1 --steps 4 --plain
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/long --seed 3 --steps 10 --plain
	cd $(ROOT) && $(PYTHON) $(BENCH)/gen_rotate.py $(OUT)/mixed --seed 2 --steps 12 --errors

# VERILATOR
verilator: cases
	cd $(ROOT) && verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique $(FILES) --top-module tb_rotate -Mdir $(OUT)/obj \
	  > $(OUT)/build.log 2>&1 || { tail -n 20 $(OUT)/build.log; exit 1; }
	cd $(ROOT) && status=0; for mode in $(MODES); do for seed in $(SEEDS); do \
	  case_dir=$(OUT)/$$(case $$mode in stress) echo mixed;; stream) echo long;; *) echo plain;; esac); \
	  log=$(OUT)/$$mode.$$seed.log; \
	  if $(OUT)/obj/Vtb_rotate +case=$$case_dir +mode=$$mode +seed=$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  then grep -h "^PASS\|^FIGURE" $$log; else grep -h "MISMATCH\|MISS\|FAIL\|Error" $$log | head -n 10; status=1; fi; \
	  done; done; exit $$status
	cd $(ROOT) && if $(OUT)/obj/Vtb_rotate +case=$(OUT)/plain +mode=isolated +corrupt=1 > $(OUT)/corrupt.log 2>&1; \
	  then echo "the bench passed with a wrong expected code"; exit 1; \
	  else echo "wrong expected code: failed as it must ($$(grep -c MISMATCH $(OUT)/corrupt.log) mismatches)"; fi

# SIMULATOR
simulator: cases
	cd $(ROOT) && $(foreach mode,$(MODES), \
	  $(call run_simulation,$(FILES) +case=$(OUT)/$(call case_of,$(mode)) +mode=$(mode) +seed=5,tb_rotate,,$(OUT)/sim_$(mode).log) && \
	  grep -h "^PASS\|^FIGURE" $(OUT)/sim_$(mode).log && ) true
	cd $(ROOT) && if ( $(call run_simulation,$(FILES) +case=$(OUT)/plain +mode=isolated +corrupt=1,tb_rotate,,$(OUT)/sim_corrupt.log) ) > /dev/null 2>&1; \
	  then echo "the bench passed with a wrong expected code"; exit 1; \
	  else echo "wrong expected code: failed as it must ($$(grep -c MISMATCH $(OUT)/sim_corrupt.log) mismatches)"; fi

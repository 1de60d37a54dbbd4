SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR THREADS

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

.PHONY: all lists lists-check model bench mutants early synth equivalence check flow views gds sim signoff ci clean FORCE
all: flow views gds equivalence
.PHONY: synth-tile synth-top flow-tile flow-top bench-tile bench-top mutants-tile mutants-top early-tile early-top \
  scan-shift-tile scan-shift-top reset-x slvt-share floorplan-figures clock-tree flat-timing \
  layout-tile layout-top check-tile check-top picture-tile picture-top signoff-tile signoff-top \
  equivalence-tile equivalence-top views-tile views-top

# LEVELS
TILE := attn_tile
TOP := colmar_attn
LEVELS := $(TILE) $(TOP)

JSON_$(TILE) := designs/$(TILE).json
JSON_$(TOP) := design.json
rtl_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call rtl_of,$(JSON_$(level)))))
$(foreach level,$(LEVELS),$(eval SDC_$(level) := constraints/$(level).func.sdc))

CLOCKS_$(TILE) := clk
CLOCKS_$(TOP) := clk cfg_clk

# LIBRARIES
# Synthesis mixes three thresholds, and every stage reads the same set.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
GDS_DIR := $(PLATFORM_DIR)/gds
THRESHOLDS := LVT SLVT RVT
CORNERS := SS TT FF
cell_libs = $(foreach vt,$(THRESHOLDS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_TAGS := L SL R
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(CELL_TAGS:%=$(LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef)
CELL_GDS := $(CELL_TAGS:%=$(GDS_DIR)/asap7sc7p5t_28_%_220121a.gds)
RAMS := fakeram_256x128 fakeram7_256x32
RAM_LIBS := $(RAMS:%=$(LIB_DIR)/%.lib)
RAM_LEFS := $(RAMS:%=$(LEF_DIR)/%.lef)

# HAND-OFF VIEWS
view_lef = $(BUILD)/$(1)/views/$(1).lef
view_lib = $(BUILD)/$(1)/views/$(1)_$(2).lib
view_netlist = $(BUILD)/$(1)/views/$(1).v
view_spef = $(BUILD)/$(1)/views/$(1).spef
# The tile's views add the mean clock arrival at its input capture registers,
# against which the top clocks the stages that feed them.
view_capture = $(BUILD)/$(1)/views/$(1)_capture.rpt
view_files = $(call view_lef,$(1)) $(foreach corner,$(CORNERS),$(call view_lib,$(1),$(corner))) \
  $(call view_netlist,$(1)) $(call view_spef,$(1)) $(if $(filter $(TILE),$(1)),$(call view_capture,$(1)))
TILE_LEF := $(call view_lef,$(TILE))
tile_lib = $(call view_lib,$(TILE),$(1))
TILE_GDS := $(BUILD)/$(TILE)/$(TILE).gds

SYNTH_LIBS_$(TILE) := $(call cell_libs,SS)
SYNTH_LIBS_$(TOP) := $(call cell_libs,SS) $(RAM_LIBS)
BLACKBOXES_$(TOP) := $(TILE)
LEF_FILES_$(TILE) := $(CELL_LEFS)
LEF_FILES_$(TOP) := $(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF)
LIB_FILES_$(TILE) := $(call cell_libs,SS)
LIB_FILES_$(TOP) := $(call cell_libs,SS) $(RAM_LIBS) $(call tile_lib,SS)
# Every stage loads FF beside SS, for hold repair at the fast corner. The SRAMs
# have one view, which serves both corners.
FAST_LIB_FILES_$(TILE) := $(call cell_libs,FF)
FAST_LIB_FILES_$(TOP) := $(call cell_libs,FF) $(RAM_LIBS) $(call tile_lib,FF)
BUILT_VIEWS_$(TOP) := $(TILE_LEF) $(call tile_lib,SS) $(call tile_lib,FF) $(call view_capture,$(TILE))
# A view of a level reads one corner of every library below it.
view_libs = $(call cell_libs,$(2)) $(if $(filter $(TOP),$(1)),$(RAM_LIBS) $(call tile_lib,$(2)))
GDS_FILES_$(TILE) := $(CELL_GDS)
GDS_FILES_$(TOP) := $(CELL_GDS) $(TILE_GDS)

# CONTENT SUMS
# A stage is redone when the sum of its inputs changes, whatever their dates.
# Kit files count by name, project files and built files by content.
# $(call fingerprint,FILES,WORDS)
define fingerprint
@mkdir -p $(@D)
@{ sha256sum $(sort $(1)) /dev/null; echo '$(strip $(2))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# FILE LISTS
lists:
	$(PYTHON) designs/file_lists.py

lists-check:
	$(PYTHON) designs/file_lists.py --check

# MODEL
# The reference model writes the cases in place, and the committed ones must match.
model:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git ls-files --others --exclude-standard -- tests/cases)"

# SYNTHESIS
define synthesis_rules
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call fingerprint,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl,$(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1)) $(SYNTHESIS_VERSION))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/synth
	@$$(call run_synthesis,$(1),$(RTL_$(1)),$(SDC_$(1)),$(SYNTH_LIBS_$(1)),$(BLACKBOXES_$(1)),$(BUILD)/$(1)/synth,$$@)
	@cat $(BUILD)/$(1)/synth/reports/units.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth-tile: $(BUILD)/$(TILE)/synth.v
synth-top: $(BUILD)/$(TOP)/synth.v
synth: synth-tile synth-top

# LAYOUT STAGES
# Each stage is an OpenROAD script under flow/, in the level's own folder or shared.
# It reads the database of the stage before (the netlist for the first) and writes
# its own database and DEF.
STAGES := floorplan scan_swap global_place scan_stitch place cts global_route route eco
NON_STAGE_SCRIPTS := abstract check_floorplan deliver_sdc picture
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl flow/$(2).tcl))
flow_stages = $(foreach stage,$(STAGES),$(if $(call stage_script,$(1),$(stage)),$(stage)))
flow_helpers = $(filter-out $(foreach name,$(STAGES) $(NON_STAGE_SCRIPTS),flow/$(name).tcl flow/$(1)/$(name).tcl), \
  $(wildcard flow/*.tcl flow/$(1)/*.tcl))
last_stage = $(lastword $(call flow_stages,$(1)))
short_name = $(if $(filter $(TILE),$(1)),tile,top)
# $(call predecessor,STAGE,LIST) is empty for the first stage.
predecessor = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(if $(word 3,$(2)),$(call predecessor,$(1),$(wordlist 2,99,$(2)))))

# $(call layout_env,LEVEL) gives the variables that every flow script reads.
layout_env = DESIGN=$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(SDC_$(1)) \
  LEF_FILES="$(LEF_FILES_$(1))" LIB_FILES="$(LIB_FILES_$(1))" FAST_LIB_FILES="$(FAST_LIB_FILES_$(1))" \
  REPORT_DIR=$(BUILD)/$(1)/reports $(if $(filter $(TOP),$(1)),TILE_CAPTURE=$(call view_capture,$(TILE)))

# $(call stage_rules,LEVEL,STAGE,INPUT)
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(3) $(BUILT_VIEWS_$(1)) FORCE
	$$(call fingerprint,$(3) $(BUILT_VIEWS_$(1)) $(call stage_script,$(1),$(2)) $(call flow_helpers,$(1)) $(ROUTER_HOOK_FILE) \
	  $(wildcard constraints/$(1).*.sdc), \
	  $(LEF_FILES_$(1)) $(LIB_FILES_$(1)) $(FAST_LIB_FILES_$(1)) $(ROUTER_VERSION) $(THREADS))

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(BUILD)/$(1)/$(2).sum
	@echo "$(2) of $(1)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$(call layout_env,$(1)) $(if $(filter %.odb,$(3)),ODB_IN=$(3)) ODB_OUT=$(BUILD)/$(1)/$(2).odb \
	  $$(call run_router,$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/logs/$(2).log)

$(2)-$(call short_name,$(1)): $(BUILD)/$(1)/$(2).odb
endef

stage_input = $(if $(call predecessor,$(2),$(call flow_stages,$(1))),$(BUILD)/$(1)/$(call predecessor,$(2),$(call flow_stages,$(1))).odb,$(BUILD)/$(1)/synth.v)
$(foreach level,$(LEVELS),$(foreach stage,$(call flow_stages,$(level)), \
  $(eval $(call stage_rules,$(level),$(stage),$(call stage_input,$(level),$(stage))))))

# A stage whose script is not written yet fails with a plain message.
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out $(call flow_stages,$(level)),$(STAGES)), \
  $(eval $(stage)-$(call short_name,$(level)): ; @echo "flow/$(stage).tcl is not written yet"; exit 1)))

# A level without any stage script fails with a plain message.
$(foreach level,$(LEVELS),$(eval flow-$(call short_name,$(level)): \
  $(if $(call last_stage,$(level)),$(BUILD)/$(level)/$(call last_stage,$(level)).odb,; @echo "no layout stage of $(level) is written yet under flow/"; exit 1)))
flow: flow-tile flow-top

# HAND-OFF VIEWS
# One session a corner, because a session with several corners gives every view
# the slow clock-to-output. The views are written from the constraints without drivers.
# The delivered SDCs name their port reference, and each must time every port as the
# project's SDC does.
define views_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$(call last_stage,$(1)).odb FORCE
	$$(call fingerprint,$(BUILD)/$(1)/$(call last_stage,$(1)).odb flow/abstract.tcl flow/deliver_sdc.tcl $(call flow_helpers,$(1)) \
	  $(ROUTER_HOOK_FILE) $(wildcard constraints/$(1).*.sdc), \
	  $(foreach corner,$(CORNERS),$(call view_libs,$(1),$(corner))) $(ROUTER_VERSION) $(THREADS))

$(call view_files,$(1)) &: $(BUILD)/$(1)/views.sum
	@echo "hand-off views of $(1)"
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@$(foreach corner,$(CORNERS),$(call layout_env,$(1)) LIB_FILES="$(call view_libs,$(1),$(corner))" FAST_LIB_FILES= \
	  TIMING_VIEWS=1 ODB_IN=$(BUILD)/$(1)/$(call last_stage,$(1)).odb LEF_OUT=$(call view_lef,$(1)) \
	  LIB_OUT=$(call view_lib,$(1),$(corner)) \
	  $(if $(filter SS,$(corner)),NETLIST_OUT=$(call view_netlist,$(1)) SPEF_OUT=$(call view_spef,$(1)) \
    $(if $(filter $(TILE),$(1)),CAPTURE_OUT=$(call view_capture,$(1)))) \
	  $$(call run_router,flow/abstract.tcl,$(BUILD)/$(1)/logs/abstract_$(corner).log) && ) true
	@$(foreach step,measure write check,$(foreach corner,$(if $(filter write,$(step)),ALL,$(CORNERS)), \
	  $(call layout_env,$(1)) LIB_FILES="$(call view_libs,$(1),$(corner))" STEP=$(step) CORNER=$(corner) CORNERS="$(CORNERS)" \
	  ODB_IN=$(BUILD)/$(1)/$(call last_stage,$(1)).odb SPEF_FILE=$(BUILD)/$(1)/$(call last_stage,$(1)).spef \
	  SDC_FILES="constraints/$(1).func.sdc constraints/$(1).shift.sdc" FIGURES_DIR=$(BUILD)/$(1)/sdc SDC_DIR=$(BUILD)/$(1)/views \
	  $$(call run_router,flow/deliver_sdc.tcl,$(BUILD)/$(1)/logs/deliver_sdc_$(step)_$(corner).log) && \
	  $(if $(filter check,$(step)),grep -hE '^(PASS|FAIL) ' $(BUILD)/$(1)/logs/deliver_sdc_$(step)_$(corner).log &&))) true
	@touch $(call view_files,$(1))

views-$(2): $(call view_files,$(1))
endef
$(eval $(call views_rules,$(TILE),tile))
$(eval $(call views_rules,$(TOP),top))

views: views-tile views-top

# GDS
# The DEF of the last stage is streamed with the kit's cell layouts. The SRAM macros have no layout.
define gds_rules
$(BUILD)/$(1)/klayout.lyt: $(BUILD)/$(1)/$(call last_stage,$(1)).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(TECH_LEF) $(LEF_FILES_$(1)) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/$(call last_stage,$(1)).odb $(BUILD)/$(1)/klayout.lyt $(filter $(BUILD)/%,$(GDS_FILES_$(1)))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/$(call last_stage,$(1)).def \
	  -rd in_files="$(GDS_FILES_$(1))" -rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

gds: $(TILE_GDS) $(BUILD)/$(TOP)/$(TOP).gds

# EQUIVALENCE
# The synthesized netlist, and the routed one with scan held in functional mode.
define equivalence_rules
equivalence-synth-$(2): $(BUILD)/$(1)/synth.v
	@echo "equivalence of $(1) after synthesis"
	@$$(call run_equivalence,$(1),$(RTL_$(1)),$(BUILD)/$(1)/synth.v,$(SYNTH_LIBS_$(1)),$(BLACKBOXES_$(1)), \
	  $(CLOCKS_$(1)),$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence/synth,)

equivalence-route-$(2): $(BUILD)/$(1)/$(call last_stage,$(1)).odb
	@echo "equivalence of $(1) after routing"
	@$$(call run_equivalence,$(1),$(RTL_$(1)),$(BUILD)/$(1)/$(call last_stage,$(1)).v,$(SYNTH_LIBS_$(1)),$(BLACKBOXES_$(1)), \
	  $(CLOCKS_$(1)),$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence/route,scan)

equivalence-$(2): equivalence-$(if $(filter route eco,$(call last_stage,$(1))),route,synth)-$(2)
endef
$(eval $(call equivalence_rules,$(TILE),tile))
$(eval $(call equivalence_rules,$(TOP),top))

equivalence: equivalence-tile equivalence-top

# SIGN-OFF
# Each run writes to a folder of its own. The top finds the tile's whole run there.
LAYOUT_CHECKS ?= sdc,constrained,exceptions,placement,macros,grid,routing,slack
LAYOUT_JOBS ?= $(THREADS)
# Whole sign-off runs judge a finished build, so their job count changes no layout.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

define signoff_rules
bench-$(2):
	signoff run signoff/$(1).toml -D build=$(BUILD) --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/$(1).bench

mutants-$(2):
	signoff run signoff/$(1).toml -D build=$(BUILD) --only mutants -j $(THREADS) --out $(BUILD)/signoff/$(1).mutants

# The early run judges the placed design, or the netlist where the level does not place yet.
early-$(2): $(BUILD)/$(1)/synth.v
	@if $$(MAKE) --no-print-directory place-$(2) > /dev/null 2>&1; then input=$(BUILD)/$(1)/place.def; \
	  else input=$(BUILD)/$(1)/synth.v; fi; \
	  echo "early run on $$$$input"; \
	  signoff run signoff/$(1).toml -D build=$(BUILD) --early $$$$input -j $(THREADS) --out $(BUILD)/signoff/$(1).early

# Both read the last layout stage, which is the ECO where the level has one.
layout-$(2): $(BUILD)/$(1)/$(call last_stage,$(1)).odb $(BUILD)/$(1)/$(1).gds
	signoff run signoff/$(1).toml -D build=$(BUILD) -D stage=$(call last_stage,$(1)) --only $(LAYOUT_CHECKS) \
	  -j $(LAYOUT_JOBS) --out $(BUILD)/signoff/$(1).layout

signoff-$(2): $(BUILD)/$(1)/$(call last_stage,$(1)).odb $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1).toml -D build=$(BUILD) -D stage=$(call last_stage,$(1)) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(1)
endef
$(eval $(call signoff_rules,$(TILE),tile))
$(eval $(call signoff_rules,$(TOP),top))

bench: bench-tile bench-top
mutants: mutants-tile mutants-top
early: early-tile early-top

# FLOORPLAN AND SCAN CHECK
# Utilization is judged after the scan swap, the rest on the placed design.
define check_rules
ifneq ($(filter scan_swap place,$(call flow_stages,$(1))),scan_swap place)
check-$(2):
	@echo "the check of $(1) needs the scan_swap and place stages under flow/"; exit 1
else
check-$(2): $(BUILD)/$(1)/scan_swap.def $(BUILD)/$(1)/place.def
	@mkdir -p $(BUILD)/$(1)/logs
	@status=0; $(call layout_env,$(1)) FLOORPLAN_DEF=$(BUILD)/$(1)/scan_swap.def PLACED_DEF=$(BUILD)/$(1)/place.def \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 || status=$$$$?; \
	  grep -E '^(PASS|FAIL|NOTE)|check_floorplan:|Error' $(BUILD)/$(1)/logs/check_floorplan.log || true; exit $$$$status
endif

picture-$(2): $(BUILD)/$(1)/$(1).png

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/$(call last_stage,$(1)).def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES_$(1))" DEF_IN=$$< IMAGE_OUT=$$@ IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
endef
$(eval $(call check_rules,$(TILE),tile))
$(eval $(call check_rules,$(TOP),top))

check: check-tile check-top

# LAYOUT SLACK
# The worst setup and hold slack of a level's last stage, from its own report,
# must not be negative. A stage reports one line a corner (an ECO stage its
# lines "after"), or the worst setup slack alone before the clock tree.
SLACK_AWK = '$$1 == stage || $$1 == "after" { for (i = 2; i < NF; i++) { \
      if ($$i == "setup_wns") { setup = (n++ && setup < $$(i+1)) ? setup : $$(i+1) } \
      if ($$i == "hold_wns") { hold = (m++ && hold < $$(i+1)) ? hold : $$(i+1) } } } \
  /^worst slack max/ { setup = $$4; n = 1 } \
  END { if (!n) { print "no slack in the report"; exit 2 } \
    printf "worst setup slack %s ps, worst hold slack %s\n", setup, (m ? hold " ps" : "not reported"); \
    exit !(setup >= 0 && (!m || hold >= 0)) }'

define slack_rules
slack-$(2): $(BUILD)/$(1)/$(call last_stage,$(1)).odb
	@echo "$(1) after $(call last_stage,$(1))"
	@awk -v stage=$(call last_stage,$(1)) $$(SLACK_AWK) $(BUILD)/$(1)/reports/$(call last_stage,$(1)).rpt
endef
$(eval $(call slack_rules,$(TILE),tile))
$(eval $(call slack_rules,$(TOP),top))

# OWN CHECKS
# Each prints PASS or FAIL lines with its figures and fails on a miss or a
# missing input.
CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells.v
RAM_MODELS := tb/model_fakeram_256x128.sv tb/model_fakeram7_256x32.sv

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# Scan shift through the placed netlists. The top runs with every tile's own
# stitched netlist, so that its 100 chains are shifted end to end.
SCAN_NETLIST_$(TILE) ?= $(BUILD)/$(TILE)/place.v
SCAN_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/place.v

scan-shift-tile: $(BUILD)/$(TILE)/place.odb $(CELL_MODELS)
	@$(PYTHON) checks/scan_lengths.py $(CHECKS)/scan_tile.lengths $(BUILD)/$(TILE)/reports/scan_chains.rpt
	@$(call run_netlist_simulation,$(CELL_MODELS) $(SCAN_NETLIST_$(TILE)) checks/scan_shift_tb.sv,scan_shift_tb, \
	  +lengths=$(CHECKS)/scan_tile.lengths,$(CHECKS)/scan_tile.log,)
	@grep -E '^(PASS|FAIL) ' $(CHECKS)/scan_tile.log

scan-shift-top: $(BUILD)/$(TILE)/place.odb $(BUILD)/$(TOP)/place.odb $(CELL_MODELS)
	@$(PYTHON) checks/scan_lengths.py $(CHECKS)/scan_top.lengths $(BUILD)/$(TOP)/reports/scan_chains.rpt \
	  --tile-report $(BUILD)/$(TILE)/reports/scan_chains.rpt
	@$(call run_netlist_simulation,$(CELL_MODELS) $(RAM_MODELS) $(SCAN_NETLIST_$(TILE)) $(SCAN_NETLIST_$(TOP)) \
	  checks/scan_shift_tb.sv,scan_shift_tb,+lengths=$(CHECKS)/scan_top.lengths,$(CHECKS)/scan_top.log,TOP_LEVEL)
	@grep -E '^(PASS|FAIL) ' $(CHECKS)/scan_top.log

# Both resets at their minimum length from an unknown start, on the RTL.
RESET_X_RTL ?= $(RTL_$(TOP))

reset-x:
	@mkdir -p $(CHECKS)
	@$(call run_simulation,$(RESET_X_RTL) $(RAM_MODELS) tb/model_icg.sv checks/reset_x_tb.sv,reset_x_tb,,$(CHECKS)/reset_x.log)
	@grep -E '^(PASS|FAIL) ' $(CHECKS)/reset_x.log

last_def = $(BUILD)/$(1)/$(call last_stage,$(1)).def
last_db = $(BUILD)/$(1)/$(call last_stage,$(1)).odb

slvt-share: $(foreach level,$(LEVELS),$(call last_db,$(level)))
	@$(PYTHON) checks/slvt_share.py $(foreach level,$(LEVELS),$(level)=$(call last_def,$(level)))

# Cells, flops, area and power of the top by unit, from its last stage and the
# instance table of its sign-off power check. POWER_TABLE may name another run's.
POWER_TABLE ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv

.PHONY: unit-table
unit-table:
	@$(PYTHON) checks/unit_table.py $(call last_def,$(TOP)) --lef $(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF) \
	  --power $(POWER_TABLE)

# The floorplan check measures the tile utilization and the channels, and its
# logs are read afresh.
floorplan-figures:
	@rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/logs/check_floorplan.log)
	@$(MAKE) --no-print-directory -k check-tile check-top > /dev/null 2>&1 || true
	@$(PYTHON) checks/floorplan_figures.py $(BUILD)/$(TILE)/logs/check_floorplan.log \
	  $(BUILD)/$(TOP)/logs/check_floorplan.log

# Clock insertion and skew, flat over the top and its eight tiles, from the
# hand-off netlist and parasitics of each level.
FLAT_NETLISTS := $(call view_netlist,$(TILE)) $(call view_netlist,$(TOP))
FLAT_SPEF := top=$(call view_spef,$(TOP)) \
  $(foreach head,0 1 2 3 4 5 6 7,u_tile_$(head)=$(call view_spef,$(TILE)))
FLAT_INPUTS := $(call view_files,$(TILE)) $(call view_files,$(TOP))

clock-tree: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	@DESIGN=$(TOP) NETLISTS="$(FLAT_NETLISTS)" LEF_FILES="$(CELL_LEFS) $(RAM_LEFS)" \
	  LIB_FILES="$(call cell_libs,SS) $(RAM_LIBS)" SDC_FILE=$(SDC_$(TOP)) SPEF_FILES="$(FLAT_SPEF)" \
	  $(call run_router,checks/clock_tree.tcl,$(CHECKS)/clock_tree.log)
	@grep -E '^(PASS|FAIL) ' $(CHECKS)/clock_tree.log

# Flat timing over the top and its tiles, from the delivered views and SDCs, one
# corner and mode a session. The logs are read back, and a missing section or a
# line that does not parse fails the check.
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_LOGS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(CHECKS)/flat_timing_$(mode)_$(corner).log))

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	@rm -f $(FLAT_LOGS)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  ( DESIGN=$(TOP) CORNER=$$corner NETLISTS="$(FLAT_NETLISTS)" LEF_FILES="$(CELL_LEFS) $(RAM_LEFS)" \
	    LIB_FILES="$$(if [ $$corner = SS ]; then echo '$(call cell_libs,SS)'; else echo '$(call cell_libs,FF)'; fi) $(RAM_LIBS)" \
	    SDC_FILE=$(BUILD)/$(TOP)/views/$(TOP).$$mode.sdc SPEF_FILES="$(FLAT_SPEF)" TILE_MASTER=$(TILE) \
	    $(call run_router,checks/flat_timing.tcl,$(CHECKS)/flat_timing_$${mode}_$$corner.log) ) > /dev/null || true; \
	done; done
	@LOGS="$(FLAT_LOGS)" tclsh checks/flat_timing.tcl

# SIMULATION
# A quick run of one test in the simulator, outside sign-off.
TEST ?= workload
sim:
	@mkdir -p $(BUILD)/sim
	$(call run_simulation,-f tb/bench.f,colmar_attn_tb,+test=$(TEST),$(BUILD)/sim/$(TEST).log)

# Stall injection on the workload case, on the RTL and on the hand-off netlists
# of both levels. Outside CI.
STALL_SEED ?= 1
STALL_NETLIST_$(TILE) ?= $(call view_netlist,$(TILE))
STALL_NETLIST_$(TOP) ?= $(call view_netlist,$(TOP))
STALL_LINES := grep -hE '^(stall_injection: |FIGURE unstalled_token_cycles|BENCH FAIL)'
# $(call stall_verdict,WHAT,LOG)
stall_verdict = $(STALL_LINES) $(2) || true; \
  echo "$$(test $$status = 0 && echo PASS || echo FAIL) stall_injection on $(1), seed $(STALL_SEED), $$(( $$(date +%s) - start )) s"; \
  exit $$status

.PHONY: stall-injection stall-injection-netlist bench-32
stall-injection:
	@mkdir -p $(BUILD)/sim
	@start=$$(date +%s); status=0; \
	( $(call run_simulation,-f tb/bench.f,colmar_attn_tb,+test=stall_injection +seed=$(STALL_SEED),$(BUILD)/sim/stall_injection.log) ) \
	  > /dev/null || status=1; \
	$(call stall_verdict,the RTL,$(BUILD)/sim/stall_injection.log)

stall-injection-netlist: $(CELL_MODELS) $(STALL_NETLIST_$(TILE)) $(STALL_NETLIST_$(TOP))
	@mkdir -p $(BUILD)/sim
	@start=$$(date +%s); status=0; \
	( $(call run_netlist_simulation,$(CELL_MODELS) $(RAM_MODELS) $(STALL_NETLIST_$(TILE)) $(STALL_NETLIST_$(TOP)) \
	  rtl/attn_pkg.sv tb/attn_stream_check.sv tb/colmar_attn_tb.sv,colmar_attn_tb,+test=stall_injection +seed=$(STALL_SEED), \
	  $(BUILD)/sim/stall_injection_netlist.log,) ) > /dev/null || status=1; \
	$(call stall_verdict,the netlists,$(BUILD)/sim/stall_injection_netlist.log)

# The workload at 32 lanes on the RTL, from a copy of the package with LANES = 32.
# Outside CI.
bench-32:
	@mkdir -p $(BUILD)/lanes32
	@sed -E 's/^(\s*localparam int LANES\s*=\s*)16;/\132;/' rtl/attn_pkg.sv > $(BUILD)/lanes32/attn_pkg.sv
	@grep -qE '^\s*localparam int LANES\s*=\s*32;' $(BUILD)/lanes32/attn_pkg.sv || { echo "FAIL bench-32: LANES not found in rtl/attn_pkg.sv"; exit 1; }
	@sed 's#^rtl/attn_pkg.sv$$#$(BUILD)/lanes32/attn_pkg.sv#' tb/bench.f > $(BUILD)/lanes32/bench.f
	@start=$$(date +%s); status=0; \
	( $(call run_simulation,-f $(BUILD)/lanes32/bench.f,colmar_attn_tb,+test=workload,$(BUILD)/lanes32/workload.log) ) \
	  > /dev/null || status=1; \
	grep -hE '^(workload: |token cost|FIGURE (token_cycles|lanes|cycles) |BENCH FAIL)' $(BUILD)/lanes32/workload.log || true; \
	echo "$$(test $$status = 0 && echo PASS || echo FAIL) workload at 32 lanes, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# SIGN-OFF OF EVERY LEVEL
# Outside CI. The tile is built first. Its sign-off and equivalence then run
# beside the top's build, which only needs the tile's views, and the top's
# sign-off beside its equivalence and the own checks. The top's run goes after
# the tile's, since its levels, power and IR checks read the tile's report.
# Only the build steps refresh content sums: the steps beside them take the sums
# as they stand (CI_SUMS_KEPT, as in CI), because two makes that rewrite one
# sum at once can rebuild a stage. Each own check prints its PASS and FAIL lines
# whatever the others gave.
OWN_CHECKS := reset-x scan-shift-tile scan-shift-top slvt-share floorplan-figures clock-tree flat-timing
SIGNOFF_LOG := $(BUILD)/signoff/make_signoff

.PHONY: signoff-beside-top-build signoff-top-build signoff-tile-side signoff-beside-top signoff-top-side own-checks
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/*.status
	$(MAKE) --no-print-directory synth-tile flow-tile views-tile $(TILE_GDS)
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-beside-top-build
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-beside-top
	@status=0; for step in tile-side top-side own-checks; do \
	  echo "== $$step: $$(cat $(SIGNOFF_LOG)/$$step.status)"; \
	  test "$$(cat $(SIGNOFF_LOG)/$$step.status)" = 0 || status=1; done; exit $$status

signoff-beside-top-build: signoff-top-build signoff-tile-side
signoff-beside-top: signoff-top-side own-checks

signoff-top-build:
	$(MAKE) --no-print-directory synth-top flow-top views-top $(BUILD)/$(TOP)/$(TOP).gds

signoff-tile-side:
	@status=0; $(MAKE) --no-print-directory CI_SUMS_KEPT=1 signoff-tile || status=1; \
	  $(MAKE) --no-print-directory CI_SUMS_KEPT=1 equivalence-tile || status=1; \
	  echo $$status > $(SIGNOFF_LOG)/tile-side.status

signoff-top-side:
	@status=0; $(MAKE) --no-print-directory CI_SUMS_KEPT=1 signoff-top || status=1; \
	  echo $$status > $(SIGNOFF_LOG)/top-side.status

own-checks:
	@status=0; $(MAKE) --no-print-directory CI_SUMS_KEPT=1 equivalence-top || status=1; \
	  for check in $(OWN_CHECKS); do echo "== $$check"; \
	  $(MAKE) --no-print-directory CI_SUMS_KEPT=1 $$check || status=1; done; \
	  echo $$status > $(SIGNOFF_LOG)/own-checks.status

# RELEASE
# The whole sign-off of every level with the sign-off command's release bars, on
# a build that make signoff brings up to date, so that GDS, views and sign-off
# come from one build.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# CI
# The steps run side by side in the lanes of ci.mk. Every step runs, whatever the
# others gave, except that a step fails unrun where a step that builds its inputs
# failed. A step that fails, or a sign-off run that leaves items open, is a miss. A
# miss whose step or check stands in signoff/pending is known, and any other fails
# the run.
CI_STEPS ?= lists-check model bench-tile bench-top mutants-tile mutants-top synth-tile synth-top \
  flow-tile check-tile slack-tile early-tile $(if $(filter route eco,$(call last_stage,$(TILE))),layout-tile) \
  flow-top check-top slack-top early-top $(if $(filter route eco,$(call last_stage,$(TOP))),layout-top) \
  equivalence-tile equivalence-top views-tile views-top \
  reset-x scan-shift-tile scan-shift-top slvt-share floorplan-figures clock-tree flat-timing

include ci.mk

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff $(BUILD)/ci $(BUILD)/sim $(BUILD)/checks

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
# LEVELS
# The 32-lane derivative builds the released sources with the define ATTN_L32,
# under its own names, from the released levels' constraints and flow scripts.
# Its targets carry the suffix 32 (flow-tile32, layout-top32) or -l32.
TILE := attn_tile
TOP := colmar_attn
TILE32 := attn_tile_l32
TOP32 := colmar_attn_l32
TILES := $(TILE) $(TILE32)
TOPS := $(TOP) $(TOP32)
LEVELS := $(TILE) $(TOP) $(TILE32) $(TOP32)
SHORT_$(TILE) := tile
SHORT_$(TOP) := top
SHORT_$(TILE32) := tile32
SHORT_$(TOP32) := top32
SUB_$(TOP) := $(TILE)
SUB_$(TOP32) := $(TILE32)
BASE_$(TILE) := $(TILE)
BASE_$(TOP) := $(TOP)
BASE_$(TILE32) := $(TILE)
BASE_$(TOP32) := $(TOP)
DEFINES_$(TILE32) := ATTN_L32=1
DEFINES_$(TOP32) := ATTN_L32=1

JSON_$(TILE) := designs/$(TILE).json
JSON_$(TOP) := design.json
JSON_$(TILE32) := designs/$(TILE32).json
JSON_$(TOP32) := designs/$(TOP32).json
rtl_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call rtl_of,$(JSON_$(level)))))
$(foreach level,$(LEVELS),$(eval SDC_$(level) := constraints/$(BASE_$(level)).func.sdc))
level_sdcs = $(wildcard constraints/$(BASE_$(1)).*.sdc)

$(foreach level,$(TILES),$(eval CLOCKS_$(level) := clk))
$(foreach level,$(TOPS),$(eval CLOCKS_$(level) := clk cfg_clk))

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
  $(call view_netlist,$(1)) $(call view_spef,$(1)) $(if $(filter $(TILES),$(1)),$(call view_capture,$(1)))
level_gds = $(BUILD)/$(1)/$(1).gds
TILE_GDS := $(call level_gds,$(TILE))

$(foreach level,$(TILES),$(eval SYNTH_LIBS_$(level) := $(call cell_libs,SS)))
$(foreach level,$(TILES),$(eval LEF_FILES_$(level) := $(CELL_LEFS)))
$(foreach level,$(TILES),$(eval LIB_FILES_$(level) := $(call cell_libs,SS)))
# Every stage loads FF beside SS, for hold repair at the fast corner. The SRAMs
# have one view, which serves both corners.
$(foreach level,$(TILES),$(eval FAST_LIB_FILES_$(level) := $(call cell_libs,FF)))
$(foreach level,$(TILES),$(eval GDS_FILES_$(level) := $(CELL_GDS)))
define top_libraries
SYNTH_LIBS_$(1) := $(call cell_libs,SS) $(RAM_LIBS)
BLACKBOXES_$(1) := $(2)
LEF_FILES_$(1) := $(CELL_LEFS) $(RAM_LEFS) $(call view_lef,$(2))
LIB_FILES_$(1) := $(call cell_libs,SS) $(RAM_LIBS) $(call view_lib,$(2),SS)
FAST_LIB_FILES_$(1) := $(call cell_libs,FF) $(RAM_LIBS) $(call view_lib,$(2),FF)
BUILT_VIEWS_$(1) := $(call view_lef,$(2)) $(call view_lib,$(2),SS) $(call view_lib,$(2),FF) $(call view_capture,$(2))
GDS_FILES_$(1) := $(CELL_GDS) $(call level_gds,$(2))
endef
$(foreach level,$(TOPS),$(eval $(call top_libraries,$(level),$(SUB_$(level)))))
# A view of a level reads one corner of every library below it.
view_libs = $(call cell_libs,$(2)) $(if $(filter $(TOPS),$(1)),$(RAM_LIBS) $(call view_lib,$(SUB_$(1)),$(2)))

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
	$$(call fingerprint,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl,$(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1)) $(SYNTHESIS_VERSION) \
	  $(DEFINES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/synth
	@$$(call run_synthesis,$(1),$(RTL_$(1)),$(SDC_$(1)),$(SYNTH_LIBS_$(1)),$(BLACKBOXES_$(1)),$(BUILD)/$(1)/synth,$$@, \
	  $(DEFINES_$(1)))
	@cat $(BUILD)/$(1)/synth/reports/units.txt

synth-$(SHORT_$(1)): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: synth-tile synth-top
synth-l32: synth-tile32 synth-top32

# LAYOUT STAGES
# Each stage is an OpenROAD script under flow/, in the level's own folder or shared.
# It reads the database of the stage before (the netlist for the first) and writes
# its own database and DEF.
STAGES := floorplan scan_swap global_place scan_stitch place cts global_route route eco
NON_STAGE_SCRIPTS := abstract check_floorplan deliver_sdc picture
# A derivative level takes the scripts of its released level, where it has none
# of its own.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl flow/$(BASE_$(1))/$(2).tcl flow/$(2).tcl))
flow_stages = $(foreach stage,$(STAGES),$(if $(call stage_script,$(1),$(stage)),$(stage)))
flow_helpers = $(filter-out $(foreach name,$(STAGES) $(NON_STAGE_SCRIPTS),flow/$(name).tcl flow/$(1)/$(name).tcl \
  flow/$(BASE_$(1))/$(name).tcl), $(sort $(wildcard flow/*.tcl flow/$(1)/*.tcl flow/$(BASE_$(1))/*.tcl)))
last_stage = $(lastword $(call flow_stages,$(1)))
short_name = $(SHORT_$(1))
# $(call predecessor,STAGE,LIST) is empty for the first stage.
predecessor = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(if $(word 3,$(2)),$(call predecessor,$(1),$(wordlist 2,99,$(2)))))

# $(call layout_env,LEVEL) gives the variables that every flow script reads.
layout_env = DESIGN=$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(SDC_$(1)) \
  LEF_FILES="$(LEF_FILES_$(1))" LIB_FILES="$(LIB_FILES_$(1))" FAST_LIB_FILES="$(FAST_LIB_FILES_$(1))" \
  REPORT_DIR=$(BUILD)/$(1)/reports $(if $(filter $(TOPS),$(1)),TILE_CAPTURE=$(call view_capture,$(SUB_$(1))))

# $(call stage_rules,LEVEL,STAGE,INPUT)
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(3) $(BUILT_VIEWS_$(1)) FORCE
	$$(call fingerprint,$(3) $(BUILT_VIEWS_$(1)) $(call stage_script,$(1),$(2)) $(call flow_helpers,$(1)) $(ROUTER_HOOK_FILE) \
	  $(call router_stage_hook,$(2)) \
	  $(call level_sdcs,$(1)), \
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
flow-l32: flow-tile32 flow-top32

# HAND-OFF VIEWS
# One session a corner, because a session with several corners gives every view
# the slow clock-to-output. The views are written from the constraints without drivers.
# The delivered SDCs name their port reference, and each must time every port as the
# project's SDC does.
define views_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/$(call last_stage,$(1)).odb FORCE
	$$(call fingerprint,$(BUILD)/$(1)/$(call last_stage,$(1)).odb flow/abstract.tcl flow/deliver_sdc.tcl $(call flow_helpers,$(1)) \
	  $(ROUTER_HOOK_FILE) $(call level_sdcs,$(1)), \
	  $(foreach corner,$(CORNERS),$(call view_libs,$(1),$(corner))) $(ROUTER_VERSION) $(THREADS))

$(call view_files,$(1)) &: $(BUILD)/$(1)/views.sum
	@echo "hand-off views of $(1)"
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@$(foreach corner,$(CORNERS),$(call layout_env,$(1)) LIB_FILES="$(call view_libs,$(1),$(corner))" FAST_LIB_FILES= \
	  TIMING_VIEWS=1 ODB_IN=$(BUILD)/$(1)/$(call last_stage,$(1)).odb LEF_OUT=$(call view_lef,$(1)) \
	  LIB_OUT=$(call view_lib,$(1),$(corner)) \
	  $(if $(filter SS,$(corner)),NETLIST_OUT=$(call view_netlist,$(1)) SPEF_OUT=$(call view_spef,$(1)) \
    $(if $(filter $(TILES),$(1)),CAPTURE_OUT=$(call view_capture,$(1)))) \
	  $$(call run_router,flow/abstract.tcl,$(BUILD)/$(1)/logs/abstract_$(corner).log) && ) true
	@$(foreach step,measure write check,$(foreach corner,$(if $(filter write,$(step)),ALL,$(CORNERS)), \
	  $(call layout_env,$(1)) LIB_FILES="$(call view_libs,$(1),$(corner))" STEP=$(step) CORNER=$(corner) CORNERS="$(CORNERS)" \
	  ODB_IN=$(BUILD)/$(1)/$(call last_stage,$(1)).odb SPEF_FILE=$(BUILD)/$(1)/$(call last_stage,$(1)).spef \
	  SDC_FILES="constraints/$(BASE_$(1)).func.sdc constraints/$(BASE_$(1)).shift.sdc" FIGURES_DIR=$(BUILD)/$(1)/sdc \
	  SDC_DIR=$(BUILD)/$(1)/views \
	  $$(call run_router,flow/deliver_sdc.tcl,$(BUILD)/$(1)/logs/deliver_sdc_$(step)_$(corner).log) && \
	  $(if $(filter check,$(step)),grep -hE '^(PASS|FAIL) ' $(BUILD)/$(1)/logs/deliver_sdc_$(step)_$(corner).log &&))) true
	@touch $(call view_files,$(1))

views-$(2): $(call view_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level),$(SHORT_$(level)))))

views: views-tile views-top
views-l32: views-tile32 views-top32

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

gds: $(TILE_GDS) $(call level_gds,$(TOP))
gds-l32: $(call level_gds,$(TILE32)) $(call level_gds,$(TOP32))

# EQUIVALENCE
# The synthesized netlist, and the routed one with scan held in functional mode.
define equivalence_rules
equivalence-synth-$(2): $(BUILD)/$(1)/synth.v
	@echo "equivalence of $(1) after synthesis"
	@$$(call run_equivalence,$(1),$(RTL_$(1)),$(BUILD)/$(1)/synth.v,$(SYNTH_LIBS_$(1)),$(BLACKBOXES_$(1)), \
	  $(CLOCKS_$(1)),$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence/synth,,$(DEFINES_$(1)))

equivalence-route-$(2): $(BUILD)/$(1)/$(call last_stage,$(1)).odb
	@echo "equivalence of $(1) after routing"
	@$$(call run_equivalence,$(1),$(RTL_$(1)),$(BUILD)/$(1)/$(call last_stage,$(1)).v,$(SYNTH_LIBS_$(1)),$(BLACKBOXES_$(1)), \
	  $(CLOCKS_$(1)),$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence/route,scan,$(DEFINES_$(1)))

equivalence-$(2): equivalence-$(if $(filter route eco,$(call last_stage,$(1))),route,synth)-$(2)
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level),$(SHORT_$(level)))))

equivalence: equivalence-tile equivalence-top
equivalence-l32: equivalence-tile32 equivalence-top32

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
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level),$(SHORT_$(level)))))

bench: bench-tile bench-top
mutants: mutants-tile mutants-top
early: early-tile early-top
bench-l32: bench-tile32 bench-top32
mutants-l32: mutants-tile32 mutants-top32
early-l32: early-tile32 early-top32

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

# The placed design with its cell density, and the global route's congestion.
picture-place-$(2): $(BUILD)/$(1)/place.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES_$(1))" DEF_IN=$$< IMAGE_OUT=$(BUILD)/$(1)/$(1)_placement.png \
	  IMAGE_RESOLUTION=0.1 openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_place.log 2>&1

picture-congestion-$(2): $(BUILD)/$(1)/global_route.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES_$(1))" DEF_IN=$$< IMAGE_OUT=$(BUILD)/$(1)/$(1)_congestion.png \
	  CONGESTION_REPORT=$(BUILD)/$(1)/reports/congestion.rpt IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_congestion.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level),$(SHORT_$(level)))))

check: check-tile check-top
check-l32: check-tile32 check-top32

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
$(foreach level,$(LEVELS),$(eval $(call slack_rules,$(level),$(SHORT_$(level)))))

# OWN CHECKS
# Each prints PASS or FAIL lines with its figures and fails on a miss or a
# missing input.
CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells.v
RAM_MODELS := tb/model_fakeram_256x128.sv tb/model_fakeram7_256x32.sv

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# Each own check runs for both products: the targets below for release 1.x,
# and the same with the suffix 32 (level checks) or -l32 (the others) for the
# derivative, whose logs go under checks/l32.
# $(call own_check_rules,LEVEL_SUFFIX,PAIR_SUFFIX,TILE,TOP,FOLDER,DEFINES)
define own_check_rules
# Scan shift through the placed netlists. The top runs with every tile's own
# stitched netlist, so that all its chains are shifted end to end.
SCAN_NETLIST_$(3) ?= $(BUILD)/$(3)/place.v
SCAN_NETLIST_$(4) ?= $(BUILD)/$(4)/place.v

scan-shift-tile$(1): $(BUILD)/$(3)/place.odb $(CELL_MODELS)
	@mkdir -p $(5)
	@$(PYTHON) checks/scan_lengths.py $(5)/scan_tile.lengths $(BUILD)/$(3)/reports/scan_chains.rpt
	@$$(call run_netlist_simulation,$(CELL_MODELS) $$(SCAN_NETLIST_$(3)) checks/scan_shift_tb.sv,scan_shift_tb, \
	  +lengths=$(5)/scan_tile.lengths,$(5)/scan_tile.log,$(6))
	@grep -E '^(PASS|FAIL) ' $(5)/scan_tile.log

scan-shift-top$(1): $(BUILD)/$(3)/place.odb $(BUILD)/$(4)/place.odb $(CELL_MODELS)
	@mkdir -p $(5)
	@$(PYTHON) checks/scan_lengths.py $(5)/scan_top.lengths $(BUILD)/$(4)/reports/scan_chains.rpt \
	  --tile-report $(BUILD)/$(3)/reports/scan_chains.rpt
	@$$(call run_netlist_simulation,$(CELL_MODELS) $(RAM_MODELS) $$(SCAN_NETLIST_$(3)) $$(SCAN_NETLIST_$(4)) \
	  checks/scan_shift_tb.sv,scan_shift_tb,+lengths=$(5)/scan_top.lengths,$(5)/scan_top.log,TOP_LEVEL $(6))
	@grep -E '^(PASS|FAIL) ' $(5)/scan_top.log

# Both resets at their minimum length from an unknown start, on the RTL.
RESET_X_RTL_$(4) ?= $(RTL_$(4))

reset-x$(2):
	@mkdir -p $(5)
	@$$(call run_simulation,$$(RESET_X_RTL_$(4)) $(RAM_MODELS) tb/model_icg.sv checks/reset_x_tb.sv,reset_x_tb,, \
	  $(5)/reset_x.log,$(6))
	@grep -E '^(PASS|FAIL) ' $(5)/reset_x.log

slvt-share$(2): $(call last_db,$(3)) $(call last_db,$(4))
	@$(PYTHON) checks/slvt_share.py $(foreach level,$(3) $(4),$(level)=$(call last_def,$(level)))

# Cells, flops, area and power of the top by unit, from its last stage and the
# instance table of its sign-off power check. POWER_TABLE may name another run's.
POWER_TABLE_$(4) ?= $(BUILD)/signoff/$(4)/power/instances.tsv

unit-table$(2):
	@$(PYTHON) checks/unit_table.py $(call last_def,$(4)) --tile-master $(3) \
	  --lef $(CELL_LEFS) $(RAM_LEFS) $(call view_lef,$(3)) --power $$(POWER_TABLE_$(4))

# The floorplan check measures the tile utilization and the channels, and its
# logs are read afresh.
floorplan-figures$(2):
	@rm -f $(BUILD)/$(3)/logs/check_floorplan.log $(BUILD)/$(4)/logs/check_floorplan.log
	@$(MAKE) --no-print-directory -k check-tile$(1) check-top$(1) > /dev/null 2>&1 || true
	@$(PYTHON) checks/floorplan_figures.py $(BUILD)/$(3)/logs/check_floorplan.log \
	  $(BUILD)/$(4)/logs/check_floorplan.log

# Clock insertion and skew, flat over the top and its eight tiles, from the
# hand-off netlist and parasitics of each level.
FLAT_NETLISTS_$(4) := $(call view_netlist,$(3)) $(call view_netlist,$(4))
FLAT_SPEF_$(4) := top=$(call view_spef,$(4)) \
  $(foreach head,0 1 2 3 4 5 6 7,u_tile_$(head)=$(call view_spef,$(3)))
FLAT_INPUTS_$(4) := $(call view_files,$(3)) $(call view_files,$(4))

clock-tree$(2): $$(FLAT_INPUTS_$(4))
	@mkdir -p $(5)
	@DESIGN=$(4) NETLISTS="$$(FLAT_NETLISTS_$(4))" LEF_FILES="$(CELL_LEFS) $(RAM_LEFS)" \
	  LIB_FILES="$(call cell_libs,SS) $(RAM_LIBS)" SDC_FILE=$(SDC_$(4)) SPEF_FILES="$$(FLAT_SPEF_$(4))" TILE_MASTER=$(3) \
	  $$(call run_router,checks/clock_tree.tcl,$(5)/clock_tree.log)
	@grep -E '^(PASS|FAIL) ' $(5)/clock_tree.log

# Flat timing over the top and its tiles, from the delivered views and SDCs, one
# corner and mode a session. The logs are read back, and a missing section or a
# line that does not parse fails the check.
FLAT_LOGS_$(4) := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(5)/flat_timing_$(mode)_$(corner).log))

flat-timing$(2): $$(FLAT_INPUTS_$(4))
	@mkdir -p $(5)
	@rm -f $$(FLAT_LOGS_$(4))
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  ( DESIGN=$(4) CORNER=$$$$corner NETLISTS="$$(FLAT_NETLISTS_$(4))" LEF_FILES="$(CELL_LEFS) $(RAM_LEFS)" \
	    LIB_FILES="$$$$(if [ $$$$corner = SS ]; then echo '$(call cell_libs,SS)'; else echo '$(call cell_libs,FF)'; fi) $(RAM_LIBS)" \
	    SDC_FILE=$(BUILD)/$(4)/views/$(4).$$$$mode.sdc SPEF_FILES="$$(FLAT_SPEF_$(4))" TILE_MASTER=$(3) \
	    $$(call run_router,checks/flat_timing.tcl,$(5)/flat_timing_$$$${mode}_$$$$corner.log) ) > /dev/null || true; \
	done; done
	@LOGS="$$(FLAT_LOGS_$(4))" tclsh checks/flat_timing.tcl
endef

last_def = $(BUILD)/$(1)/$(call last_stage,$(1)).def
last_db = $(BUILD)/$(1)/$(call last_stage,$(1)).odb
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
$(eval $(call own_check_rules,,,$(TILE),$(TOP),$(CHECKS),))
$(eval $(call own_check_rules,32,-l32,$(TILE32),$(TOP32),$(CHECKS)/l32,$(DEFINES_$(TOP32))))

# SIMULATION
# A quick run of one test in the simulator, outside sign-off.
TEST ?= workload
sim:
	@mkdir -p $(BUILD)/sim
	$(call run_simulation,-f tb/bench.f,colmar_attn_tb,+test=$(TEST),$(BUILD)/sim/$(TEST).log)

# Stall injection on the workload case, on the RTL and on the hand-off netlists
# of both levels, for each product. Outside CI.
STALL_SEED ?= 1
STALL_LINES := grep -hE '^(stall_injection: |FIGURE unstalled_token_cycles|BENCH FAIL)'
# $(call stall_verdict,WHAT,LOG)
stall_verdict = $(STALL_LINES) $(2) || true; \
  echo "$$(test $$status = 0 && echo PASS || echo FAIL) stall_injection on $(1), seed $(STALL_SEED), $$(( $$(date +%s) - start )) s"; \
  exit $$status

# $(call stall_rules,SUFFIX,TILE,TOP,FOLDER,DEFINES)
define stall_rules
STALL_NETLIST_$(2) ?= $(call view_netlist,$(2))
STALL_NETLIST_$(3) ?= $(call view_netlist,$(3))

stall-injection$(1):
	@mkdir -p $(4)
	@start=$$$$(date +%s); status=0; \
	( $$(call run_simulation,-f tb/bench.f,colmar_attn_tb,+test=stall_injection +seed=$$(STALL_SEED), \
	  $(4)/stall_injection.log,$(5)) ) > /dev/null || status=1; \
	$$(call stall_verdict,the RTL,$(4)/stall_injection.log)

stall-injection-netlist$(1): $(CELL_MODELS) $$(STALL_NETLIST_$(2)) $$(STALL_NETLIST_$(3))
	@mkdir -p $(4)
	@start=$$$$(date +%s); status=0; \
	( $$(call run_netlist_simulation,$(CELL_MODELS) $(RAM_MODELS) $$(STALL_NETLIST_$(2)) $$(STALL_NETLIST_$(3)) \
	  rtl/attn_pkg.sv tb/attn_stream_check.sv tb/colmar_attn_tb.sv,colmar_attn_tb,+test=stall_injection +seed=$$(STALL_SEED), \
	  $(4)/stall_injection_netlist.log,$(5)) ) > /dev/null || status=1; \
	$$(call stall_verdict,the netlists,$(4)/stall_injection_netlist.log)
endef
.PHONY: stall-injection stall-injection-netlist stall-injection-l32 stall-injection-netlist-l32 bench-32
$(eval $(call stall_rules,,$(TILE),$(TOP),$(BUILD)/sim,))
$(eval $(call stall_rules,-l32,$(TILE32),$(TOP32),$(BUILD)/sim/l32,$(DEFINES_$(TOP32))))

# The workload at 32 lanes on the RTL. Outside CI.
bench-32:
	@mkdir -p $(BUILD)/sim/l32
	@start=$$(date +%s); status=0; \
	( $(call run_simulation,-f tb/bench.f,colmar_attn_tb,+test=workload,$(BUILD)/sim/l32/workload.log,$(DEFINES_$(TOP32))) ) \
	  > /dev/null || status=1; \
	grep -hE '^(workload: |token cost|FIGURE (token_cycles|lanes|cycles|rotation_cycles) |BENCH FAIL)' $(BUILD)/sim/l32/workload.log || true; \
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
# $(call signoff_all_rules,LEVEL_SUFFIX,PAIR_SUFFIX,TILE,TOP)
define signoff_all_rules
OWN_CHECKS$(2) := reset-x$(2) scan-shift-tile$(1) scan-shift-top$(1) slvt-share$(2) floorplan-figures$(2) \
  clock-tree$(2) flat-timing$(2)
SIGNOFF_LOG$(2) := $(BUILD)/signoff/make_signoff$(2)

.PHONY: signoff$(2) signoff-beside-top-build$(2) signoff-top-build$(2) signoff-tile-side$(2) signoff-beside-top$(2) \
  signoff-top-side$(2) own-checks$(2)
signoff$(2):
	@mkdir -p $$(SIGNOFF_LOG$(2))
	@rm -f $$(SIGNOFF_LOG$(2))/*.status
	$$(MAKE) --no-print-directory synth-tile$(1) flow-tile$(1) views-tile$(1) $(call level_gds,$(3))
	$$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-beside-top-build$(2)
	$$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-beside-top$(2)
	@status=0; for step in tile-side top-side own-checks; do \
	  echo "== $$$$step: $$$$(cat $$(SIGNOFF_LOG$(2))/$$$$step.status)"; \
	  test "$$$$(cat $$(SIGNOFF_LOG$(2))/$$$$step.status)" = 0 || status=1; done; exit $$$$status

signoff-beside-top-build$(2): signoff-top-build$(2) signoff-tile-side$(2)
signoff-beside-top$(2): signoff-top-side$(2) own-checks$(2)

signoff-top-build$(2):
	$$(MAKE) --no-print-directory synth-top$(1) flow-top$(1) views-top$(1) $(call level_gds,$(4))

signoff-tile-side$(2):
	@status=0; $$(MAKE) --no-print-directory CI_SUMS_KEPT=1 signoff-tile$(1) || status=1; \
	  $$(MAKE) --no-print-directory CI_SUMS_KEPT=1 equivalence-tile$(1) || status=1; \
	  echo $$$$status > $$(SIGNOFF_LOG$(2))/tile-side.status

signoff-top-side$(2):
	@status=0; $$(MAKE) --no-print-directory CI_SUMS_KEPT=1 signoff-top$(1) || status=1; \
	  echo $$$$status > $$(SIGNOFF_LOG$(2))/top-side.status

own-checks$(2):
	@status=0; $$(MAKE) --no-print-directory CI_SUMS_KEPT=1 equivalence-top$(1) || status=1; \
	  for check in $$(OWN_CHECKS$(2)); do echo "== $$$$check"; \
	  $$(MAKE) --no-print-directory CI_SUMS_KEPT=1 $$$$check || status=1; done; \
	  echo $$$$status > $$(SIGNOFF_LOG$(2))/own-checks.status
endef
$(eval $(call signoff_all_rules,,,$(TILE),$(TOP)))
$(eval $(call signoff_all_rules,32,-l32,$(TILE32),$(TOP32)))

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
# $(call product_steps,LEVEL_SUFFIX,PAIR_SUFFIX)
product_steps = bench-tile$(1) bench-top$(1) mutants-tile$(1) mutants-top$(1) synth-tile$(1) synth-top$(1) \
  flow-tile$(1) check-tile$(1) slack-tile$(1) early-tile$(1) layout-tile$(1) \
  flow-top$(1) check-top$(1) slack-top$(1) early-top$(1) layout-top$(1) \
  equivalence-tile$(1) equivalence-top$(1) views-tile$(1) views-top$(1) \
  reset-x$(2) scan-shift-tile$(1) scan-shift-top$(1) slvt-share$(2) floorplan-figures$(2) clock-tree$(2) flat-timing$(2)
CI_STEPS ?= lists-check model $(call product_steps,,) $(call product_steps,32,-l32)

include ci.mk

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff $(BUILD)/ci $(BUILD)/sim $(BUILD)/checks

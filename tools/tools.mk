# VERSIONS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)

# SYNTHESIS
# $(call run_synthesis,DESIGN,RTL,SDC,LIBS,BLACKBOXES,FOLDER,NETLIST,DEFINES)
run_synthesis = mkdir -p $(6) && \
  DESIGN=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) LIB_FILES="$(4)" BLACKBOXES="$(5)" DEFINES="$(strip $(8))" \
  REPORT_DIR=$(6)/reports STAGES_DIR=$(6)/stages NETLIST=$(7) THREADS=$(THREADS) \
  gatesyn --run-record $(6)/run.json tools/synth.tcl > $(6)/synth.log 2>&1 || \
  { tail -n 20 $(6)/synth.log; exit 1; }; \
  grep -h 'FLOW-040' $(6)/synth.log

# ROUTER
# $(call run_router,SCRIPT,LOG)
# The hook gives the stages' router-only steps, and a stage's own hook, where
# there is one, the steps of that stage alone.
ROUTER_HOOK_FILE := tools/router_hook.tcl
router_stage_hook = $(wildcard tools/router_$(1).tcl)
run_router = ROUTER_HOOK=$(ROUTER_HOOK_FILE) ROUTER_STAGE_HOOK=$(call router_stage_hook,$(basename $(notdir $(1)))) laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 || \
  { tail -n 20 $(2); exit 1; }

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
# $(call run_equivalence,DESIGN,RTL,NETLIST,LIBS,BLACKBOXES,CLOCKS,STAGES,FOLDER,SCAN,DEFINES)
run_equivalence = rm -rf $(8) && mkdir -p $(8)/in && real=$$(realpath $(8)) && \
  gatesyn ref --top $(1) $(addprefix -D ,$(10)) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
    $(if $(9),--remove-port scan_out) -o $$real/in/ref.v --findings $$real/in/ref.found $(2) \
    > $$real/ref.log 2>&1 && \
  $(if $(9),perl -0777 -pe $(SCAN_OUT_PORT) $(3) | perl -pe $(SCAN_OUT_DECLARATION),cat $(3)) > $$real/in/net.v && \
  cp -r $(7) $$real/in/stages && \
  golden_x=free && if grep -qE '^(x|undriven|full_case|parallel_case)\b' $$real/in/ref.found; then golden_x=dont_care; fi && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: $$golden_x"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
    $(if $(word 2,$(6)),echo "control_rule: off";) \
    $(if $(9),echo "constants: {scan_en: 0}";) \
    echo "hints: ['in/stages']"; \
    echo "report_json: 'report.json'"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; } > $$real/job.yaml && \
  cd $$real && eqcheck --config job.yaml > eqcheck.log 2>&1 && grep -ho 'Verdict: [A-Z-]* (exit 0)' eqcheck.log || \
  { grep -h Verdict $$real/eqcheck.log || tail -n 20 $$real/ref.log; exit 1; }

EQUIVALENCE_WALL_S ?= 3600

# The scan outputs are compared in no mode, so the routed netlist keeps them as
# wires. The port list of the module header may hold them on a line of their
# own. The declaration is edited line by line, which takes a second where the
# same edit on the whole file took minutes.
SCAN_OUT_PORT = 's/^(module\s+\w+\s*\()([^;)]*)\)\s*;/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/me'
SCAN_OUT_DECLARATION = 's/^(\s*)output(\s.*\bscan_out\b)/$$1wire$$2/'

# SIMULATOR
# $(call run_simulation,FILES,TOP,PLUSARGS,LOG,DEFINES)
run_simulation = poppy sim $(addprefix -D ,$(5)) $(1) --top $(2) --seed 1 --threads $(THREADS) $(3) > $(4) 2>&1 || \
  { tail -n 20 $(4); exit 1; }

# Netlists run with the cell models' specify blocks off, so that every cell
# switches without delay.
# $(call run_netlist_simulation,FILES,TOP,PLUSARGS,LOG,DEFINES)
run_netlist_simulation = poppy sim -nospecify $(addprefix -D ,$(5)) $(1) --top $(2) --seed 1 --threads $(THREADS) $(3) \
  > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }


# TARGET NAMES
.PHONY: eqcheck eqcheck-tile eqcheck-top
eqcheck: equivalence
eqcheck-tile: equivalence-tile
eqcheck-top: equivalence-top

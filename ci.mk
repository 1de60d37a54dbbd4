# LANES
# The lanes run side by side, each one step at a time, and every step runs at
# THREADS=4, on which the flows' results depend. For most of a run three lanes are
# busy, which keeps it near 12 to 14 threads.
# The 32-lane derivative has four lanes of its own, with the suffix 32 or -l32.
CI_THREADS := 4
CI_LANES := layout rtl tile top layout32 rtl32 tile32 top32
CI_LANE_layout := synth-tile flow-tile views-tile flow-top layout-top
CI_LANE_rtl := lists-check model reset-x bench-top mutants-top bench-tile mutants-tile
CI_LANE_tile := check-tile slack-tile layout-tile early-tile equivalence-tile scan-shift-tile
CI_LANE_top := synth-top early-top check-top slack-top equivalence-top views-top clock-tree \
  flat-timing scan-shift-top slvt-share floorplan-figures
CI_LANE_layout32 := synth-tile32 flow-tile32 views-tile32 flow-top32 layout-top32
CI_LANE_rtl32 := reset-x-l32 bench-top32 mutants-top32 bench-tile32 mutants-tile32
CI_LANE_tile32 := check-tile32 slack-tile32 layout-tile32 early-tile32 equivalence-tile32 scan-shift-tile32
CI_LANE_top32 := synth-top32 early-top32 check-top32 slack-top32 equivalence-top32 views-top32 clock-tree-l32 \
  flat-timing-l32 scan-shift-top32 slvt-share-l32 floorplan-figures-l32

# The top's layout check starts its constraint audit, about 20 minutes on one core,
# only once all six timing sessions have ended. Six sign-off jobs start them together.
# The top's early run goes first in its lane, so that its own timing sessions end
# before these start.
CI_VARS_layout-top := LAYOUT_JOBS=6
CI_VARS_layout-top32 := LAYOUT_JOBS=6

# INPUTS
# A step starts once the steps that build what it reads have ended, and fails
# without running where one of them failed.
# $(call ci_inputs,LEVEL_SUFFIX,PAIR_SUFFIX)
define ci_inputs
CI_NEEDS_flow-tile$(1) := synth-tile$(1)
CI_NEEDS_views-tile$(1) := flow-tile$(1)
CI_NEEDS_flow-top$(1) := synth-top$(1) views-tile$(1)
$(foreach step,check-tile slack-tile layout-tile early-tile equivalence-tile scan-shift-tile, \
  $(eval CI_NEEDS_$(step)$(1) := flow-tile$(1)))
$(foreach step,check-top slack-top layout-top early-top equivalence-top views-top scan-shift-top, \
  $(eval CI_NEEDS_$(step)$(1) := flow-top$(1)))
CI_NEEDS_slvt-share$(2) := flow-tile$(1) flow-top$(1)
CI_NEEDS_floorplan-figures$(2) := flow-tile$(1) flow-top$(1)
CI_NEEDS_clock-tree$(2) := views-tile$(1) views-top$(1)
CI_NEEDS_flat-timing$(2) := views-tile$(1) views-top$(1)

# Files that two steps write: the tile's GDS, the cell models and the floorplan
# check's logs.
CI_AFTER_layout-top$(1) := layout-tile$(1)
CI_AFTER_scan-shift-top$(1) := scan-shift-tile$(1)
CI_AFTER_floorplan-figures$(2) := check-tile$(1) check-top$(1)

# The sign-off command picks the cell models of a bench or mutant run by the level's
# netlist and routed layout where they exist, so no such run may overlap their
# writing. The top's runs follow its synthesis and end minutes before its routing,
# and the tile's follow its flow.
CI_AFTER_bench-top$(1) := synth-top$(1)
CI_AFTER_bench-tile$(1) := flow-tile$(1)
endef
$(eval $(call ci_inputs,,))
$(eval $(call ci_inputs,32,-l32))

# Both products write the cell models of the scan and stall checks.
CI_AFTER_scan-shift-tile32 += scan-shift-tile

# CONTENT SUMS
# Only the build steps refresh content sums, never two on one sum at a time. Every
# other step takes the sums as they stand, because two makes that rewrite one sum
# at once can each read the other's half-written file and rebuild a stage. make -o
# can't keep a sum, since its phony prerequisite still remakes what depends on it.
# A run that leaves out a build step lets every step refresh them.
CI_BUILD_STEPS := synth-tile flow-tile views-tile synth-top flow-top views-top \
  synth-tile32 flow-tile32 views-tile32 synth-top32 flow-top32 views-top32
ci_keeps_sums := $(if $(filter-out $(CI_STEPS),$(CI_BUILD_STEPS)),,yes)
ifdef CI_SUMS_KEPT
fingerprint :=
endif

# STEP ORDER
ci_result = $(BUILD)/ci/$(1).result
ci_lane = $(filter $(CI_STEPS),$(foreach lane,$(CI_LANES),$(if $(filter $(1),$(CI_LANE_$(lane))),$(CI_LANE_$(lane)))))
ci_before = $(filter $(CI_STEPS),$(call predecessor,$(1),$(call ci_lane,$(1))) $(CI_NEEDS_$(1)) $(CI_AFTER_$(1)))
$(foreach step,$(CI_STEPS),$(eval $(call ci_result,$(step)): $(foreach before,$(call ci_before,$(step)),$(call ci_result,$(before)))))
ci_unscheduled = $(filter-out $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane))),$(CI_STEPS))

# STEPS
# Each step prints its line when it ends and leaves its result in a stamp.
$(BUILD)/ci/%.result: FORCE
	@start=$$(date +%s); log=$(BUILD)/ci/$*.log; status=0; \
	unbuilt=$$(for step in $(filter $(CI_STEPS),$(CI_NEEDS_$*)); do \
	  grep -qxE 'pass|open' $(BUILD)/ci/$$step.result || echo $$step; done); \
	if [ -n "$$unbuilt" ]; then \
	  echo "not run, since it needs" $$unbuilt > $$log; status=1; \
	else \
	  $(MAKE) --no-print-directory -j 1 THREADS=$(CI_THREADS) $(CI_VARS_$*) \
	    $(if $(ci_keeps_sums),$(if $(filter $*,$(CI_BUILD_STEPS)),,CI_SUMS_KEPT=1)) $* \
	    > $$log 2>&1 || status=$$?; \
	fi; \
	if [ $$status = 0 ]; then \
	  if grep -qE '^SIGNOFF .*; open: ' $$log; then result=open; else result=pass; fi; \
	elif grep -qE "^$*([[:space:]]|$$)" signoff/pending 2>/dev/null; then \
	  result=known; \
	else \
	  result=FAIL; tail -n 15 $$log | sed 's/^/    /'; \
	fi; \
	printf '%-16s %-5s %6d s\n' $* $$result $$(( $$(date +%s) - start )); \
	echo $$result > $@

.PHONY: ci-steps
ci-steps: $(foreach step,$(CI_STEPS),$(call ci_result,$(step)))

# SUMMARY
ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.result
	@$(if $(ci_unscheduled),echo "CI steps in no lane: $(ci_unscheduled)"; exit 1)
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=target ci-steps
	@passed=0; failed=0; known=""; unlisted=""; \
	for step in $(CI_STEPS); do \
	  case $$(cat $(BUILD)/ci/$$step.result 2>/dev/null) in \
	    pass) passed=$$((passed + 1));; \
	    open|known) failed=$$((failed + 1)); known="$$known $$step";; \
	    *) failed=$$((failed + 1)); unlisted="$$unlisted $$step";; \
	  esac; \
	done; \
	if [ -n "$$known" ]; then echo "misses listed in signoff/pending:$$known"; fi; \
	if [ -n "$$unlisted" ]; then echo "failures not listed in signoff/pending:$$unlisted"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test -z "$$unlisted"

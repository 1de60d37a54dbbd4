# GATE EQUIVALENCE
# Each unit of release 1.1 is synthesized from its own commit and proved against the
# same unit at the release 1.0 RTL, with the clock gates read as load enables, and
# against its own RTL. Runs go to GATE_EQUIVALENCE_DIR, one folder a job.
GATE_EQUIVALENCE_DIR ?= $(BUILD)/gate_equivalence
GATE_EQUIVALENCE_WALL_S ?= 900
GATE_EQUIVALENCE_SCRIPT := tools/gate_equivalence.sh

# name:top:golden commit:candidate commit
GATE_EQUIVALENCE_JOBS := \
  norm-recip:attn_norm_recip:1d94c62:297a462 \
  norm-lane:attn_norm_lane:1d94c62:297a462 \
  norm:attn_norm:1d94c62:297a462 \
  out:attn_out:1d94c62:297a462 \
  feeder:attn_feeder:1d94c62:297a462 \
  rot-input:attn_rot_input:1d94c62:297a462 \
  rot-xform:attn_rot_xform:1d94c62:297a462 \
  kwb:attn_kwb:1d94c62:297a462 \
  quant-lane:attn_quant_lane:1d94c62:297a462 \
  quant-recip:attn_quant_recip:1d94c62:297a462 \
  quant-scale:attn_quant_scale:1d94c62:297a462 \
  quant:attn_quant:1d94c62:297a462 \
  rotate:attn_rotate:1d94c62:d3e1db2 \
  sram-256x128-capture:attn_sram_256x128:1d94c62:6e1d9c0 \
  sram-256x32-capture:attn_sram_256x32:1d94c62:6e1d9c0 \
  kv-store-capture:attn_kv_store:1d94c62:6e1d9c0 \
  kv-queue:attn_kv_queue:1d94c62:297a462

# The quotient of the scale unit was narrowed from 24 to 21 bits. The checker finds
# a difference on it where a start comes while the unit divides, so the narrowing
# is put into the golden and stays argued. The rotation unit is taken at d3e1db2,
# before the SRAM macro clock gates, whose gated clock pin no enable can stand for.
define NARROWED_QUOTIENT
top/attn_quant_scale.sv:s/logic \[23:0\] quotient;/logic [20:0] quotient;/
top/attn_quant_scale.sv:s/quotient  <= \{quotient\[21:0\], /quotient  <= {quotient[18:0], /
top/attn_quant_scale.sv:s/\{quotient, 24'd0\} >> position_q/{3'd0, quotient, 24'd0} >> position_q/
endef
GATE_EQUIVALENCE_NARROWED := quant-scale quant rotate

# Changes that are expected to fail, run only by name.
GATE_EQUIVALENCE_OPEN_JOBS := \
  quant-scale-width:attn_quant_scale:1d94c62:297a462 \
  sram-256x128-macro:attn_sram_256x128:6e1d9c0:47a3e99 \
  sram-256x32-macro:attn_sram_256x32:6e1d9c0:47a3e99 \
  fill:attn_fill:1d94c62:297a462

# Broken enables that the proof must reject: name:top:file:edit
GATE_EQUIVALENCE_MUTANTS := \
  norm-recip-stall:attn_norm_recip:top/attn_norm_recip.sv:s/\(!stall\s\&\&\sstart\)/(start)/ \
  out-load-above:attn_out:top/attn_out.sv:s/\(load_new\s\|\|\sload_above\)/(load_new)/ \
  feeder-reset:attn_feeder:top/attn_feeder.sv:s/\(!rst_n\s\|\|\sadvance\)/(advance)/

gate_equivalence_names = $(foreach job,$(1),$(firstword $(subst :, ,$(job))))
gate_equivalence_job = $(subst :, ,$(filter $(1):%,$(GATE_EQUIVALENCE_JOBS) $(GATE_EQUIVALENCE_OPEN_JOBS)))

.PHONY: gate-equivalence gate-equivalence-mutants
gate-equivalence: $(addprefix gate-equivalence-,$(call gate_equivalence_names,$(GATE_EQUIVALENCE_JOBS)))
gate-equivalence-mutants: $(addprefix gate-equivalence-mutant-,$(call gate_equivalence_names,$(GATE_EQUIVALENCE_MUTANTS)))

$(addprefix gate-equivalence-,$(GATE_EQUIVALENCE_NARROWED)): export GOLDEN_EDITS = $(NARROWED_QUOTIENT)
gate-equivalence-quant-lane: export EQUIVALENCE_CLOCK = clk_q

gate-equivalence-%:
	@set -- $(call gate_equivalence_job,$*) && [ $$# -eq 4 ] || { echo "no gate equivalence job $*"; exit 1; }; \
	  THREADS=$(THREADS) EQUIVALENCE_WALL_S=$(GATE_EQUIVALENCE_WALL_S) \
	  $(GATE_EQUIVALENCE_SCRIPT) $$2 $$3 $$4 $(GATE_EQUIVALENCE_DIR)/$* | grep -v '^Note:'; \
	  exit $${PIPESTATUS[0]}

# A mutant passes when the own proof holds and the proof against the golden finds a
# difference (exit 1). No answer or a time-out fails it.
gate-equivalence-mutant-%:
	@job='$(filter $*:%,$(GATE_EQUIVALENCE_MUTANTS))'; [ -n "$$job" ] || { echo "no mutant $*"; exit 1; }; \
	  rest=$${job#*:}; top=$${rest%%:*}; edit=$${rest#*:}; \
	  folder=$(GATE_EQUIVALENCE_DIR)/mutant-$*; \
	  THREADS=$(THREADS) EQUIVALENCE_WALL_S=$(GATE_EQUIVALENCE_WALL_S) \
	  $(GATE_EQUIVALENCE_SCRIPT) $$top 1d94c62 297a462 $$folder "$$edit" | grep -v '^Note:' || true; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' $$folder/check/own.log && \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$folder/check/gates.log && \
	  echo "mutant $* rejected" || { echo "mutant $* not rejected"; exit 1; }

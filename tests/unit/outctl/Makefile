ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/outctl
BUILD     := $(ROOT)/build/outctl
PYTHON    ?= python3
VERILATOR ?= verilator
SBY       ?= sby
SEEDS     ?= 1 2 3
THREADS   ?= 3

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --timescale 1ps/10fs -Wno-fatal -Wno-lint -Wno-style

STREAM_RTL := $(addprefix $(ROOT)/rtl/, attn_pkg.sv lib/attn_icg.sv top/attn_norm_recip.sv \
                top/attn_norm_lane.sv top/attn_norm.sv top/attn_out.sv)
ICG_MODEL  := $(ROOT)/tb/model_icg.sv
REGS_RTL   := $(addprefix $(ROOT)/rtl/, attn_pkg.sv lib/attn_sync.sv top/attn_reset_sync.sv \
                top/attn_regs_cfg.sv top/attn_regs_clk.sv top/attn_regs.sv)

.PHONY: all lint stream regs formal misses clean

all: lint stream regs formal misses

# LINT
lint:
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module attn_norm $(STREAM_RTL) -v $(ICG_MODEL)
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module attn_out $(STREAM_RTL) -v $(ICG_MODEL)
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module attn_regs $(REGS_RTL)
	cd $(ROOT) && $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module attn_reset_sync $(REGS_RTL)

# OUTPUT PATH
$(BUILD)/stream_%/out.hex: $(HERE)/gen_stream.py $(ROOT)/model/attn_model.py
	$(PYTHON) $(HERE)/gen_stream.py --out $(BUILD)/stream_$* --seed $* --steps 60

$(BUILD)/vl_stream/tb: $(STREAM_RTL) $(ICG_MODEL) $(HERE)/tb_outctl_stream.sv $(HERE)/stream.f
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_outctl_stream \
	  -f tests/unit/outctl/stream.f --Mdir $(BUILD)/vl_stream -o tb

stream: $(BUILD)/vl_stream/tb $(foreach seed,$(SEEDS),$(BUILD)/stream_$(seed)/out.hex)
	for seed in $(SEEDS); do \
	  for delay in 0 1 2; do \
	    $(BUILD)/vl_stream/tb +data=$(BUILD)/stream_$$seed +hold_delay=$$delay \
	      +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	  done; \
	done

# REGISTER PORT
$(BUILD)/vl_regs/tb: $(REGS_RTL) $(HERE)/tb_outctl_regs.sv $(HERE)/regs.f
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_outctl_regs \
	  -f tests/unit/outctl/regs.f --Mdir $(BUILD)/vl_regs -o tb

regs: $(BUILD)/vl_regs/tb
	for seed in $(SEEDS); do \
	  $(BUILD)/vl_regs/tb +verilator+seed+$$seed +verilator+rand+reset+2 || exit 1; \
	done

# SKID BUFFER PROOF
formal:
	mkdir -p $(BUILD)/formal
	cd $(HERE)/formal && $(SBY) -f --prefix $(BUILD)/formal/skid skid.sby hold_2_cycles hold_3_cycles hold_4_cycles

# Each check must fail on a wrong expectation: a flipped output bit, a wrong ID, and a
# freeze that comes too late for the skid buffer. The clock gates are checked on broken
# copies: skid entries whose gate misses the shift must fail the beat order proof, and a
# lane whose stage 3 gate misses the stall must fail the stream.
BROKEN := $(BUILD)/broken

misses: $(BUILD)/vl_stream/tb $(BUILD)/vl_regs/tb $(BUILD)/stream_1/out.hex
	! $(BUILD)/vl_stream/tb +data=$(BUILD)/stream_1 +bad_expect
	! $(BUILD)/vl_regs/tb +bad_expect
	mkdir -p $(BUILD)/formal
	cd $(HERE)/formal && ! $(SBY) -f --prefix $(BUILD)/formal/skid skid.sby hold_8_cycles
	rm -rf $(BROKEN)
	mkdir -p $(BROKEN)/rtl/top $(BROKEN)/rtl/lib $(BROKEN)/tb $(BROKEN)/tests/unit/outctl/formal
	cp $(ROOT)/rtl/attn_pkg.sv $(BROKEN)/rtl/
	cp $(ROOT)/rtl/lib/attn_icg.sv $(BROKEN)/rtl/lib/
	cp $(ICG_MODEL) $(BROKEN)/tb/
	cp $(HERE)/formal/skid.sby $(HERE)/formal/attn_out_skid.sv $(BROKEN)/tests/unit/outctl/formal/
	sed 's/(load_new || load_above)/(load_new)/' $(ROOT)/rtl/top/attn_out.sv > $(BROKEN)/rtl/top/attn_out.sv
	! cmp -s $(ROOT)/rtl/top/attn_out.sv $(BROKEN)/rtl/top/attn_out.sv
	cd $(BROKEN)/tests/unit/outctl/formal && ! $(SBY) -f --prefix $(BROKEN)/skid skid.sby hold_4_cycles \
	  > $(BROKEN)/skid.log
	grep -q 'failed assertion .* at attn_out_skid\.sv' $(BROKEN)/skid.log
	sed 's/(!stall && s2_valid),/(s2_valid),/' $(ROOT)/rtl/top/attn_norm_lane.sv > $(BROKEN)/rtl/top/attn_norm_lane.sv
	! cmp -s $(ROOT)/rtl/top/attn_norm_lane.sv $(BROKEN)/rtl/top/attn_norm_lane.sv
	sed 's|^rtl/top/attn_norm_lane.sv|$(BROKEN)/rtl/top/attn_norm_lane.sv|' $(HERE)/stream.f > $(BROKEN)/stream.f
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_outctl_stream \
	  -f $(BROKEN)/stream.f --Mdir $(BROKEN)/vl_stream -o tb
	! $(BROKEN)/vl_stream/tb +data=$(BUILD)/stream_1 +hold_delay=0 +verilator+seed+1 > $(BROKEN)/stream.log
	grep -q 'beat [0-9]*: got' $(BROKEN)/stream.log

clean:
	rm -rf $(BUILD)

# ============================================================================
# Makefile : packer unit testbench, lint and quick synthesis
# ============================================================================

ROOT    := ../../..
BUILD   := $(ROOT)/build/packer
RTL     := $(ROOT)/rtl/common/clock_gate.v $(wildcard $(ROOT)/rtl/packer/*.v)
MODEL   := $(ROOT)/tb/macros/fakeram7_64x256.v
BENCH   := packer_tb.sv
SEED    ?= 1
PHASE   ?= all
SCALE   ?= 1
THREADS ?= 4

.PHONY: all lint sim synth clean

all: lint sim

lint:
	verilator --lint-only -Wall --top-module marshal_packer packer_lint.vlt $(RTL) $(MODEL)

$(BUILD)/sim/Vpacker_tb: $(RTL) $(MODEL) $(BENCH)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTH -Wno-LATCH \
		--x-assign unique --x-initial unique \
		--top-module packer_tb -Mdir $(BUILD)/sim -o Vpacker_tb $(BENCH) $(RTL) $(MODEL)

sim: $(BUILD)/sim/Vpacker_tb
	$(BUILD)/sim/Vpacker_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 +phase=$(PHASE) +scale=$(SCALE)

synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/read.log \
		-p 'read_verilog -sv $(RTL); read_verilog -lib $(MODEL); hierarchy -top marshal_packer; proc; opt; stat'

clean:
	rm -rf $(BUILD)/sim $(BUILD)/synth

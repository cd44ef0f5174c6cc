ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_stage
RTL   := $(ROOT)/rtl/lpm_pkg.sv \
         $(ROOT)/rtl/macro/fakeram_256x64.sv \
         $(ROOT)/rtl/lpm_ram_256x64.sv \
         $(ROOT)/rtl/lpm_stage_walk.sv \
         $(ROOT)/rtl/lpm_stage_arb.sv \
         $(ROOT)/rtl/lpm_stage.sv
BENCH := lpm_stage_tb.sv
SEED  ?= 1
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lpm_stage_tb

.PHONY: all lint sim gate synth clean

all: lint sim gate synth

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lpm_stage $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/lpm_stage.vvp -s lpm_stage $(RTL)

sim: $(BUILD)/rtl/Vlpm_stage_tb
	$< +verilator+seed+$(SEED) | tee $(BUILD)/sim.log
	grep -q '^PASS' $(BUILD)/sim.log

$(BUILD)/rtl/Vlpm_stage_tb: $(RTL) $(BENCH)
	verilator $(VFLAGS) --Mdir $(BUILD)/rtl $(RTL) $(BENCH)

# The same bench on a generic-gate netlist, with the macro model linked in.
gate: $(BUILD)/gate/Vlpm_stage_tb
	$< +verilator+seed+$(SEED) | tee $(BUILD)/gate.log
	grep -q '^PASS' $(BUILD)/gate.log

$(BUILD)/lpm_stage_netlist.v: $(RTL)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/netlist.log -p "read_slang $(RTL) --top lpm_stage --blackboxed-module fakeram_256x64; \
	  hierarchy -top lpm_stage; synth -top lpm_stage -flatten; stat; write_verilog -noattr $@"

$(BUILD)/gate/Vlpm_stage_tb: $(BUILD)/lpm_stage_netlist.v $(BENCH)
	verilator $(VFLAGS) --Mdir $(BUILD)/gate $(ROOT)/rtl/lpm_pkg.sv $(ROOT)/rtl/macro/fakeram_256x64.sv $< $(BENCH)

synth:
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/parse.log -p "read_slang $(RTL) --top lpm_stage; hierarchy -top lpm_stage; proc; opt; stat"

clean:
	rm -rf $(BUILD)/rtl $(BUILD)/gate $(BUILD)/*.log $(BUILD)/*.vvp $(BUILD)/lpm_stage_netlist.v

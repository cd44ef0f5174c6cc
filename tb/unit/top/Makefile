ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_top
UNITS := $(ROOT)/rtl/lpm_pkg.sv \
         $(ROOT)/rtl/lpm_cdc_fifo.sv \
         $(ROOT)/rtl/lpm_ahb.sv \
         $(ROOT)/rtl/lpm_result.sv \
         $(ROOT)/rtl/lpm_top.sv
RTL   := $(UNITS) $(ROOT)/rtl/lpm_sync.sv $(ROOT)/rtl/lpm_reset_sync.sv
STUBS := stub/lpm_fe.sv stub/lpm_stage.sv
# The benches take each synchroniser bit, and each reset's release, one
# cycle late at random (stub/lpm_sync.sv, stub/lpm_reset_sync.sv).
SIM   := $(UNITS) stub/lpm_sync.sv stub/lpm_reset_sync.sv $(STUBS)
BENCH := ahb_master.sv
SEED  ?= 1

.PHONY: all lint synth queue reset verilator clean

all: lint synth queue reset

$(BUILD):
	mkdir -p $(BUILD)

queue: | $(BUILD)
	iverilog -g2012 -I. -o $(BUILD)/tb_queue.vvp -s tb_queue $(SIM) $(BENCH) tb_queue.sv
	vvp -n $(BUILD)/tb_queue.vvp +seed=$(SEED) | tee $(BUILD)/tb_queue.log
	grep -q '^PASS' $(BUILD)/tb_queue.log

reset: | $(BUILD)
	iverilog -g2012 -I. -o $(BUILD)/tb_reset.vvp -s tb_reset $(SIM) $(BENCH) tb_reset.sv
	vvp -n $(BUILD)/tb_reset.vvp +seed=$(SEED) | tee $(BUILD)/tb_reset.log
	grep -q '^PASS' $(BUILD)/tb_reset.log

# Both benches again in Verilator
verilator: | $(BUILD)
	for tb in tb_queue tb_reset; do \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I. --top-module $$tb \
	    --Mdir $(BUILD)/verilator_$$tb $(SIM) $(BENCH) $$tb.sv > $(BUILD)/verilator_$$tb.build.log || exit 1; \
	  $(BUILD)/verilator_$$tb/V$$tb +seed=$(SEED) | tee $(BUILD)/verilator_$$tb.log; \
	  grep -q '^PASS' $(BUILD)/verilator_$$tb.log || exit 1; \
	done

# The partitions are the bench models here; lint of the top's own units.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lpm_top stub/waiver.vlt $(RTL) $(STUBS)

# Each unit alone, then the top with the partitions as black boxes. The five
# config stations hold the same value, so their flops are marked keep before
# synthesis merges them.
synth: | $(BUILD)
	for top in lpm_sync lpm_reset_sync lpm_cdc_fifo lpm_ahb lpm_result; do \
	  TMPDIR=/tmp yosys -q -l $(BUILD)/parse_$$top.log -p "read_slang $(RTL) --top $$top; hierarchy -top $$top; proc; stat" || exit 1; \
	done
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL) $(STUBS) --top lpm_top \
	  --blackboxed-module lpm_fe --blackboxed-module lpm_stage; hierarchy -top lpm_top; proc; \
	  setattr -set keep 1 w:station_* %ci1:+[Q] w:station_* %d; synth -top lpm_top; stat"

clean:
	rm -rf $(BUILD)/*.vvp $(BUILD)/*.log $(BUILD)/verilator_*

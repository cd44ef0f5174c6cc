# Front-end unit bench: lint, yosys parse and the two simulation builds.
# Run from the repository root: make -f tb/unit/fe/Makefile

BUILD     := build/unit_fe
RTL       := $(shell cat tb/unit/fe/rtl.f)
TB        := tb/unit/fe/tb_lpm_fe.sv
VLT       := tb/unit/fe/lint.vlt
JOBS      := 2
VERILATOR := verilator --binary --timing --assert -O1 --build-jobs $(JOBS) -j $(JOBS) --timescale 1ns/1ps -Wno-fatal --top-module tb_lpm_fe

# Both stress builds make new keys win at once. The limit build lets
# reissues wait long, so that the FIFOs fill to the admission limit; the age
# build lets them age.
LIMIT     := -GAGE_NEW=1 -GAGE_RE=80 -GEXPECT_LIMIT=1
AGED      := -GAGE_NEW=1 -GAGE_RE=40 -GEXPECT_AGED=1

export TMPDIR := /tmp

.PHONY: all lint parse sim sim_default sim_limit sim_aged xcheck clean

all: lint parse sim xcheck

lint:
	verilator --lint-only -Wall --top-module lpm_fe $(VLT) $(RTL)

parse: | $(BUILD)
	yosys -q -l $(BUILD)/parse.log -p "read_slang $(RTL) --top lpm_fe; hierarchy -top lpm_fe; proc; opt; stat"

sim: sim_default sim_limit sim_aged

sim_default: | $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/obj_default $(VLT) $(RTL) $(TB) > $(BUILD)/build_default.log 2>&1
	$(BUILD)/obj_default/Vtb_lpm_fe | tee $(BUILD)/sim_default.log

sim_limit: | $(BUILD)
	$(VERILATOR) $(LIMIT) -Mdir $(BUILD)/obj_limit $(VLT) $(RTL) $(TB) > $(BUILD)/build_limit.log 2>&1
	$(BUILD)/obj_limit/Vtb_lpm_fe | tee $(BUILD)/sim_limit.log

sim_aged: | $(BUILD)
	$(VERILATOR) $(AGED) -Mdir $(BUILD)/obj_aged $(VLT) $(RTL) $(TB) > $(BUILD)/build_aged.log 2>&1
	$(BUILD)/obj_aged/Vtb_lpm_fe | tee $(BUILD)/sim_aged.log

# Icarus has no concurrent assertions, so they are skipped there.
xcheck: | $(BUILD)
	iverilog -g2012 -gsupported-assertions -o $(BUILD)/fe_x.vvp -s tb_lpm_fe_x $(RTL) tb/unit/fe/tb_lpm_fe_x.sv 2> $(BUILD)/xcheck_build.log
	vvp -n $(BUILD)/fe_x.vvp | tee $(BUILD)/xcheck.log

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)/obj_default $(BUILD)/obj_limit $(BUILD)/obj_aged $(BUILD)/fe_x.vvp

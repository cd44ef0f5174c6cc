# SCAN CHECKS
# flush-SHORT simulates the chains of a block's netlist in shift mode
# (doc/scan.rst), placed or, with FLUSH_ODB=6_final.odb, routed. At the top
# each partition is a stub whose scan path is one flop, so that chains 2 to
# 6 check the top's wiring. xcheck is the four-state check of the RTL;
# check-scan shows both failing on bad input.
SCAN := $(CURDIR)/build/scan
FLUSH_ODB ?= 3_place.odb
TOP_SCAN_STUBS := --stub lpm_fe=$(call partition_results,lpm_fe)/1_2_yosys.v \
	--stub lpm_stage=$(call partition_results,lpm_stage)/1_2_yosys.v \
	--chain front_end,clk,scan_in[2],scan_out[2],1,0 --chain stage0,clk,scan_in[3],scan_out[3],1,0 \
	--chain stage1,clk,scan_in[4],scan_out[4],1,0 --chain stage2,clk,scan_in[5],scan_out[5],1,0 \
	--chain stage3,clk,scan_in[6],scan_out[6],1,0

# $(call scan_flush,BLOCK[,OPTIONS])
define scan_flush
	$(call write_vars,$(1))
	$(call openroad,$(1),$(FLUSH_ODB),scan_flush.tcl,NETLIST=$(SCAN)/flush/$(1)/$(1).v)
	python3 scripts/scan_flush.py --netlist $(SCAN)/flush/$(1)/$(1).v \
	  --chains $(call reports,$(1))/scan_chains.tsv --work $(SCAN)/flush/$(1) $(2)
endef

.PHONY: flush-stage flush-fe flush-top xcheck check-scan
flush-stage:
	$(call scan_flush,lpm_stage)

flush-fe:
	$(call scan_flush,lpm_fe)

flush-top:
	$(call scan_flush,lpm_top,$(TOP_SCAN_STUBS))

xcheck:
	python3 scripts/xcheck.py --work $(SCAN)/xcheck

# Exit status 1 is a failed check; 2 would be a run that could not be made.
check-scan:
	@python3 scripts/scan_flush.py --netlist tests/cases/scan/chain_good.v \
	  --chains tests/cases/scan/chains.tsv --work $(SCAN)/cases/good > /dev/null
	@echo "ok   scan_flush passes chain_good.v"
	@for case in broken_si gate_closed; do \
	  python3 scripts/scan_flush.py --netlist tests/cases/scan/chain_$$case.v \
	    --chains tests/cases/scan/chains.tsv --work $(SCAN)/cases/$$case > /dev/null 2>&1; \
	  if [ $$? -ne 1 ]; then echo "FAIL scan_flush did not fail on chain_$$case.v"; exit 1; fi; \
	  echo "ok   scan_flush fails on chain_$$case.v"; \
	done
	@python3 scripts/xcheck.py --mutate "lpm_fe_port.sv:owed_q <= 4'(CREDITS);" \
	  --work $(SCAN)/xcheck_mutant > /dev/null 2>&1; \
	if [ $$? -ne 1 ]; then echo "FAIL xcheck did not fail without the credit count's reset"; exit 1; fi
	@echo "ok   xcheck fails without the credit count's reset"

# SCAN CHECKS
# flush-SHORT simulates the chains of a block's netlist in shift mode
# (doc/scan.rst), placed or, with FLUSH_ODB=6_final.odb, routed. Each level
# is read in its own variant (the Makefile's variants of each level):
# flush-stage STAGE_VARIANT's database and chains, flush-fe FE_VARIANT's,
# flush-top TOP_VARIANT's. At the top each partition is a stub whose scan
# path is one flop, from the synthesised netlist of that partition's
# variant, so that chains 2 to 6 check the top's wiring. xcheck is the
# four-state check of the RTL; check-scan shows both failing on bad input.
#
#   make flush-stage VARIANT=base         the base variant, as in CI
#   make flush-top FLUSH_ODB=6_final.odb  the release's variants
#   make flush-top FLUSH_ODB=6_final.odb VARIANT=r4 TOP_VARIANT=t11
SCAN := $(CURDIR)/build/scan$(call signoff_name,)
FLUSH_ODB ?= 3_place.odb
# The partitions' variants on the flow's command line of the top (also for
# flow/handoff.mk): each partition's own, and PARTITION_VARIANT the one that
# both share, empty where they differ (rather than the VARIANT that
# flow/lpm_top/rules.mk exports), so that no setting takes one variant for
# both partitions
top_partition_variants = STAGE_PARTITION_VARIANT=$(STAGE_VARIANT) FE_PARTITION_VARIANT=$(FE_VARIANT) \
	PARTITION_VARIANT=$(if $(filter $(STAGE_VARIANT),$(FE_VARIANT)),$(STAGE_VARIANT)) \
	STAGE_VIEWS=$(call variant_views,lpm_stage,$(STAGE_VARIANT)) \
	FE_VIEWS=$(call variant_views,lpm_fe,$(FE_VARIANT))
TOP_SCAN_STUBS = --stub lpm_fe=$(call level_results,lpm_fe)/1_2_yosys.v \
	--stub lpm_stage=$(call level_results,lpm_stage)/1_2_yosys.v \
	--chain front_end,clk,scan_in[2],scan_out[2],1,0 --chain stage0,clk,scan_in[3],scan_out[3],1,0 \
	--chain stage1,clk,scan_in[4],scan_out[4],1,0 --chain stage2,clk,scan_in[5],scan_out[5],1,0 \
	--chain stage3,clk,scan_in[6],scan_out[6],1,0

# $(call scan_flush,BLOCK[,OPTIONS[,SETTINGS]]): the block's variant
# $(call level_variant,BLOCK), in its flow environment (FLOW_VARIANT and
# SETTINGS on the flow's command line after the orfs macro's own, so that
# they win), its FLUSH_ODB and scan_chains.tsv
define scan_flush
	$(call orfs,$(1),vars OBJECTS_DIR=$(BUILD)/$(1)/measure FLOW_VARIANT=$(call level_variant,$(1)) $(3)) > /dev/null
	cd $(FLOW_HOME) && export FLOW_HOME=$(FLOW_HOME) && . $(call measure_vars,$(1)).sh && \
	  ODB=$(call level_results,$(1))/$(FLUSH_ODB) NETLIST=$(SCAN)/flush/$(1)/$(1).v \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/scripts/scan_flush.tcl
	python3 scripts/scan_flush.py --netlist $(SCAN)/flush/$(1)/$(1).v \
	  --chains $(call level_reports,$(1))/scan_chains.tsv --work $(SCAN)/flush/$(1) $(2)
endef

.PHONY: flush-stage flush-fe flush-top xcheck check-scan
flush-stage:
	$(call scan_flush,lpm_stage)

flush-fe:
	$(call scan_flush,lpm_fe)

flush-top:
	$(call scan_flush,lpm_top,$(TOP_SCAN_STUBS),$(top_partition_variants))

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

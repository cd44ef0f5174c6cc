# ECO ROUNDS OF THE PARTITIONS
# Included from the Makefile after the back-end rules, whose orfs and
# results macros and backend_check it uses.
#
#   eco-SHORT   an ECO round (flow/BLOCK/eco.tcl) on the routed database of
#               $(VARIANT), written as 6_1_fill of variant $(ECO_VARIANT);
#               the flow's final report and GDS then give its 6_final
#
# ECO_DESTROY_NETS names nets whose wires go as well, such as one that an
# earlier round's router stopped on with DRT-1231 (a pin without an access
# point), which costs a whole second detailed route when met in the round.
# The later FLOW_VARIANT and NUM_CORES on the flow's command line override
# those that the orfs macro sets.
ECO_CORES ?= 4
ECO_VARIANT ?= $(VARIANT)-eco

# $(call eco,SHORT,BLOCK)
define eco
.PHONY: eco-$(1)
eco-$(1):
	$$(call backend_check,$(2))
	@test -f $$(call results,$(2))/6_final.spef || \
	  { echo "no routed $(2) with a SPEF in variant $$(VARIANT)"; exit 1; }
	rm -f $$(BUILD)/$(2)/results/asap7/$(2)/$$(ECO_VARIANT)/6_1_fill.odb
	$$(call orfs,$(2),run RUN_SCRIPT=$$(CURDIR)/flow/$(2)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$$(call results,$(2)) FLOW_VARIANT=$$(ECO_VARIANT) NUM_CORES=$$(ECO_CORES))
	@test -f $$(BUILD)/$(2)/results/asap7/$(2)/$$(ECO_VARIANT)/6_1_fill.odb || \
	  { echo "ECO round of $(2) wrote no 6_1_fill.odb"; exit 1; }
	$$(call orfs,$(2),do-6_final.sdc do-6_report do-gds elapsed \
	  FLOW_VARIANT=$$(ECO_VARIANT) NUM_CORES=$$(ECO_CORES))
endef

$(eval $(call eco,stage,lpm_stage))
$(eval $(call eco,fe,lpm_fe))

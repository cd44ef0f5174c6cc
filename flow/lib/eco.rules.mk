# ECO ROUNDS
# Included from the Makefile after the back-end rules and the top's rules,
# whose orfs, results and backend_views macros it uses, and flow/release.mk,
# whose ECO_VARIANTS and START_HASHES it reads.
#
#   check-start-SHORT  the base's databases against release 1.0's hashes
#   eco-SHORT          an ECO round on the routed base of ECO variant
#                      $(SHORT_VARIANT), e.g. make eco-fe FE_VARIANT=r5
#
# A round (flow/lib/eco.tcl, with the level's change list and margins in
# flow/BLOCK/eco.tcl) loads the base's 6_final.odb with its extracted SPEF
# at both corners, applies the change list, repairs at the level's margins,
# legalises only new and resized cells, routes only the nets whose pins
# changed, fills and writes 6_1_fill of the ECO variant, with a database
# after each step. The flow's final report and GDS merge then give its
# 6_final; a partition's via cells get its design's name and its views are
# written into the variant's own views folder. The round writes the
# [frozen] except list (frozen.toml) and its record of changes (eco.tsv)
# into the variant's results folder. An ECO variant's results folder takes
# the base's 1_2_yosys.v, which sign-off's equivalence compares against,
# and its reports folder the base's chains; a functional round
# (FUNCTIONAL_ECO, flow/release.mk) synthesises the current RTL into its
# results folder instead. A round whose base is an ECO variant runs after
# the base's own round, and the plain variant under the chain is the one
# compared with the recorded hashes.
#
# Only these targets build an ECO variant: the plain flow's targets would
# build it again from synthesis. Threads are pinned (ECO_CORES) so that a
# round repeats exactly.
ECO_CORES ?= 7

eco_results = $(BUILD)/$(1)/results/asap7/$(1)/$(2)
eco_reports = $(BUILD)/$(1)/reports/asap7/$(1)/$(2)

# $(call eco_round,BLOCK,VARIANT,BASE,SETTINGS): the round's placement
# step, then its route passes, each in a session of its own, while the
# last one asks for another (ECO_AGAIN), at most ECO_ROUTE_PASSES
ECO_ROUTE_PASSES := 4
# Every round but release 1.1's r5 puts back the kept wires that the router
# rewrites with other RULE marks only (flow/lib/eco.tcl); r5 was built
# without that and keeps its database (as did the top's t12, no longer
# built).
eco_files = ECO_SOURCE=$(call eco_results,$(1),$(3)) ECO_FROZEN=$(call eco_results,$(1),$(2))/frozen.toml \
	ECO_CHANGES=$(call eco_results,$(1),$(2))/eco.tsv ECO_REROUTE=$(call eco_results,$(1),$(2))/reroute.txt \
	ECO_AGAIN=$(call eco_results,$(1),$(2))/route_again \
	ECO_KEEP_ENCODING=$(if $(filter r5,$(2)),0,1)
# $(call eco_script,BLOCK,VARIANT): the round's change list,
# flow/BLOCK/eco_VARIANT.tcl where one exists, else the grade's
# flow/BLOCK/eco.tcl or flow/BLOCK/eco_GRADE.tcl
eco_script = $(firstword $(wildcard flow/$(1)/eco_$(2).tcl) flow/$(1)/eco$(call grade_part,_).tcl)
define eco_round
	rm -rf $(call eco_results,$(1),$(2)) $(call eco_reports,$(1),$(2)) \
	  $(BUILD)/$(1)/logs/asap7/$(1)/$(2)
	mkdir -p $(call eco_results,$(1),$(2)) $(call eco_reports,$(1),$(2))
	$(if $(call is_functional,$(1),$(2)), \
	  $(call orfs,$(1),do-yosys-canonicalize do-yosys $(4) FLOW_VARIANT=$(2)), \
	  cp $(call eco_results,$(1),$(3))/1_2_yosys.v $(call eco_results,$(1),$(2))/)
	cp $(call eco_reports,$(1),$(3))/scan_chains.tsv $(call eco_reports,$(1),$(2))/
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/$(call eco_script,$(1),$(2)) RUN_LOG_NAME_STEM=5_4_eco \
	  $(call eco_files,$(1),$(2),$(3)) $(4) FLOW_VARIANT=$(2) NUM_CORES=$(ECO_CORES))
	@for pass in $$(seq 1 $(ECO_ROUTE_PASSES)); do \
	  rm -f $(call eco_results,$(1),$(2))/route_again; \
	  $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_route_$$pass ECO_PASS=$$pass ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	    $(call eco_files,$(1),$(2),$(3)) $(4) \
	    FLOW_VARIANT=$(2) NUM_CORES=$(ECO_CORES)) || exit 1; \
	  test -f $(call eco_results,$(1),$(2))/route_again || break; \
	done
	@test -f $(call eco_results,$(1),$(2))/6_1_fill.odb || \
	  { echo "ECO round of $(1) $(2) wrote no 6_1_fill.odb"; exit 1; }
	$(call orfs,$(1),do-6_final.sdc do-6_report do-gds elapsed $(4) \
	  FLOW_VARIANT=$(2) NUM_CORES=$(ECO_CORES))
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_clocks.tcl RUN_LOG_NAME_STEM=6_eco_clocks \
	  $(call eco_files,$(1),$(2),$(3)) $(4) FLOW_VARIANT=$(2) NUM_CORES=$(ECO_CORES))
	@grep -h '^eco:' $(BUILD)/$(1)/logs/asap7/$(1)/$(2)/5_4_eco.log \
	  $(BUILD)/$(1)/logs/asap7/$(1)/$(2)/5_5_eco_route_*.log \
	  $(BUILD)/$(1)/logs/asap7/$(1)/$(2)/6_eco_clocks.log
endef

# The partitions: the round, the via cells renamed before sign-off, then
# the views
define eco_partition
eco-$(1)-round: check-start-$(1)
	$$(call backend_check,$(2))
	$$(call eco_round,$(2),$$($(3)),$$(call eco_base,$(2),$$($(3))))

eco-$(1): eco-$(1)-round
	$$(PYTHON_EXE) scripts/gds_via_names.py $(2) $$(call eco_results,$(2),$$($(3)))/6_final.gds
	rm -rf $$(call variant_views,$(2),$$($(3)))
	$$(call backend_views,$(2),$$(call eco_results,$(2),$$($(3))),$$($(3)),$$(call variant_views,$(2),$$($(3))))
endef

# $(call check_start,BLOCK,VARIANT): the plain variant under the ECO
# variant against the recorded hashes
define check_start
	@test -n "$(call eco_base,$(1),$(2))" || \
	  { echo "$(1) $(2) is no ECO variant of flow/release.mk"; exit 1; }
	python3 scripts/check_start.py --hashes $(START_HASHES) --build $(BUILD) \
	  $(1) $(call plain_variant,$(1),$(2))
endef

.PHONY: check-start-stage check-start-fe check-start-top eco-stage-round eco-fe-round \
	eco-stage eco-fe eco-top
check-start-stage:
	$(call check_start,lpm_stage,$(STAGE_VARIANT))

check-start-fe:
	$(call check_start,lpm_fe,$(FE_VARIANT))

check-start-top:
	$(call check_start,lpm_top,$(TOP_VARIANT))

$(eval $(call eco_partition,stage,lpm_stage,STAGE_VARIANT))
$(eval $(call eco_partition,fe,lpm_fe,FE_VARIANT))

# The top: its partitions' variants (STAGE_VARIANT, FE_VARIANT) give the
# views that the round times with and the GDS that its merge takes. A
# round on an ECO variant runs that variant's round first.
top_base = $(call eco_base,lpm_top,$(TOP_VARIANT))
eco-top: check-start-top
	@for lib in $(call variant_views,lpm_stage,$(STAGE_VARIANT))/lpm_stage_slow.lib \
	    $(call variant_views,lpm_fe,$(FE_VARIANT))/lpm_fe_slow.lib; do \
	  test -f $$lib || { echo "no partition views: $$lib missing"; exit 1; }; \
	done
	$(if $(call eco_base,lpm_top,$(top_base)), \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-top \
	    STAGE_VARIANT=$(STAGE_VARIANT) FE_VARIANT=$(FE_VARIANT) TOP_VARIANT=$(top_base))
	$(call eco_round,lpm_top,$(TOP_VARIANT),$(call eco_base,lpm_top,$(TOP_VARIANT)), \
	  FE_VIEWS=$(call variant_views,lpm_fe,$(FE_VARIANT)) \
	  STAGE_VIEWS=$(call variant_views,lpm_stage,$(STAGE_VARIANT)) \
	  FE_PARTITION_VARIANT=$(FE_VARIANT) STAGE_PARTITION_VARIANT=$(STAGE_VARIANT))

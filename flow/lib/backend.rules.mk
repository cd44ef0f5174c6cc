# BACK END OF THE PARTITIONS
# Included from the Makefile after the partitions' rules, whose orfs and
# results macros, BUILD and VARIANT it uses. Each partition's config.mk
# includes flow/lib/partition.mk, which includes flow/lib/backend.mk; the
# rules stop if it does not.
#
#   cts-SHORT      clock tree, SDC again, setup and hold repair (4_cts)
#   route-SHORT    global route with repair, detailed route, fillers (5_route)
#   finish-SHORT   final report at both corners, GDS (6_final)
#   views-SHORT    LEF and slow, typical and fast Liberty views for the top,
#                  copied to the variant's own views folder as well
#
# The views are written by flow/lpm_top/views.tcl from the routed database,
# one corner a session, through a folder that holds 6_final.odb and
# 6_final.spef and a view SDC in place of the flow's: the block's SDC with
# the tree built and no driving cell on the clock port (VIEW_SDC=1), since
# write_timing_model would count that cell into every arc.
#
# The plain flow's top reads the views folder build/flow/lpm_top/views; a
# copy of each partition variant's views stays in build/flow/views/BLOCK/
# VARIANT (variant_views), which sign-off and the ECO rounds of the top
# read, so that a top of mixed variants reads each partition's own.
BACKEND_VIEWS := $(TOP_VIEWS)
view_input = $(BUILD)/$(1)/view_input/$(or $(2),$(VARIANT))

define backend_check
	@grep -q 'flow/lib/partition.mk' flow/$(1)/config.mk || \
	  { echo "flow/$(1)/config.mk does not include flow/lib/partition.mk"; exit 1; }
endef

# $(call backend_view,BLOCK,CORNER,VIEW_CORNER[,VARIANT,VIEW_DIR])
define backend_view
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lpm_top/views.tcl \
	  CORNER=$(2) VIEW_CORNER=$(3) VIEW_SOURCE=6_final VIEW_SDC=1 \
	  RESULTS_DIR=$(call view_input,$(1),$(4)) VIEW_DIR=$(or $(5),$(BACKEND_VIEWS)) \
	  LOG_DIR=$(or $(5),$(BACKEND_VIEWS))/logs RUN_LOG_NAME_STEM=$(1)_$(3) $(if $(4),FLOW_VARIANT=$(4)))

endef

# $(call backend_views,BLOCK,RESULTS,VARIANT,VIEW_DIR): the views of one
# routed variant, one corner a session, from a folder that holds its
# 6_final.odb and 6_final.spef and a view SDC
define backend_views
	mkdir -p $(call view_input,$(1),$(3)) $(4)/logs
	ln -sf $(2)/6_final.odb $(call view_input,$(1),$(3))/6_final.odb
	ln -sf $(2)/6_final.spef $(call view_input,$(1),$(3))/6_final.spef
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/$(1).sdc \
	  > $(call view_input,$(1),$(3))/6_final.sdc
	$(foreach corner,WC:slow TC:typical BC:fast, \
	  $(call backend_view,$(1),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(3),$(4)))
	@for corner in slow typical fast; do \
	  printf '%s %-7s clock insertion delay, min and max (ps): ' $(1) $$corner; \
	  awk '/pin *\( *"?clk"? *\)/ {p = 1} p && /(min|max)_clock_tree_path/ {t = 1} \
	    t && /values/ {gsub(/[^0-9.]/, " "); printf "%s ", $$1; t = 0} \
	    END {print ""}' $(4)/$(1)_$$corner.lib; \
	done
endef

# $(call backend,SHORT,BLOCK)
define backend
.PHONY: cts-$(1) route-$(1) finish-$(1) views-$(1)
cts-$(1): place-$(1)
	$$(call backend_check,$(2))
	$$(call orfs,$(2),cts NUM_CORES=$$(BACKEND_CORES))

route-$(1): cts-$(1)
	$$(call orfs,$(2),route NUM_CORES=$$(BACKEND_CORES))

# The flow's merged GDS depends on its phony klayout check, so every call of
# its finish target wrote the GDS anew: after the stage's sign-off, the top
# then took a GDS that no sign-off run had judged (closure-1). With the check
# taken as old, the GDS is merged again only when its inputs change.
#
# The flow names each via cell of the GDS after its DEF via, and both
# partitions generate vias of one name with different shapes; merged at the
# top, they were united, and the stage's copy lost its own drawing (run t10:
# lvs and drc gds/cells, M6 bends). Each partition's via cells get its
# design's name in front (scripts/gds_via_names.py), before its sign-off;
# a second call leaves the file as it is.
finish-$(1): route-$(1)
	$$(call orfs,$(2),finish NUM_CORES=$$(BACKEND_CORES) -o check-klayout)
	$$(PYTHON_EXE) scripts/gds_via_names.py $(2) $$(call results,$(2))/6_final.gds

views-$(1): finish-$(1)
	$$(call backend_views,$(2),$$(call results,$(2)),,$$(BACKEND_VIEWS))
	rm -rf $$(call variant_views,$(2),$$(VARIANT))
	mkdir -p $$(call variant_views,$(2),$$(VARIANT))
	cp $$(BACKEND_VIEWS)/$(2).lef $$(BACKEND_VIEWS)/$(2)_*.lib $$(BACKEND_VIEWS)/$(2)_*.clock \
	  $$(call variant_views,$(2),$$(VARIANT))/
endef

$(eval $(call backend,stage,lpm_stage))
$(eval $(call backend,fe,lpm_fe))

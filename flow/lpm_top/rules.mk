# TOP LEVEL
# Included from the Makefile, whose orfs, results and reports macros, BUILD
# and FLOORPLAN_SCRIPTS it uses, after the partitions' rules.
#
#   views-top    LEF and slow, typical and fast Liberty views of the partitions
#   synth-top, floorplan-top, place-top
#   cts-top      both trees, the SDC again, setup and hold repair (4_cts)
#   grt-top      global route with its repairs (5_1_grt), where runs are judged
#   route-top    global route with repair, detailed route, fillers (5_route)
#   finish-top   final report at both corners, GDS with the partitions' GDS
#
# PARTITION_VARIANT names the partitions' run whose results the views and
# the GDS come from. Given on the command line, the views read that run as it
# stands and no partition is rebuilt; left out, it is VARIANT and the views
# wait for place-stage and place-fe. KEEP_VIEWS=1 takes the views folder as
# it is, for instance once views-stage and views-fe have written the routed
# partitions' views there:
#
#   make views-stage views-fe VARIANT=r1
#   make finish-top VARIANT=t1 PARTITION_VARIANT=r1 KEEP_VIEWS=1
ifeq ($(origin PARTITION_VARIANT),undefined)
partition_place := place-stage place-fe
endif
PARTITION_VARIANT ?= $(VARIANT)
export PARTITION_VARIANT
TOP_CORES ?= $(BACKEND_CORES)
top_views := $(TOP_VIEWS)
# Each partition's views as the top's flow reads them (FE_VIEWS and
# STAGE_VIEWS, when given, name a partition variant's own folder)
top_fe_views := $(or $(FE_VIEWS),$(top_views))
top_stage_views := $(or $(STAGE_VIEWS),$(top_views))
top_scripts := flow/lpm_top/config.mk flow/lpm_top/outline.tcl flow/lpm_top/floorplan.tcl \
	flow/lpm_top/pdn.tcl flow/lpm_top/pdn_post.tcl flow/lpm_top/scan_swap.tcl
partition_results = $(BUILD)/$(1)/results/asap7/$(1)/$(PARTITION_VARIANT)

.PHONY: views-top synth-top floorplan-top place-top cts-top grt-top route-top finish-top \
	channels-top image-top clean-top

# PARTITION VIEWS
# LEF and one Liberty view a corner from each partition, written by views.tcl
# in the partition's own flow environment from the furthest database it has
# (6_final, 4_cts or 3_place; TOP_VIEW_SOURCE overrides). Each view is made
# in a session of its own, typical too, which sign-off reads at the top: with several corners loaded, the fast view would get
# the slow clock-to-output. Views from before a partition's clock tree see an
# unbuffered clock net, so the top's boundary paths are not timed by them.
view_source = $(or $(TOP_VIEW_SOURCE),$(firstword $(foreach stem,6_final 4_cts 3_place, \
	$(if $(wildcard $(call partition_results,$(1))/$(stem).odb),$(stem)))))

define partition_view
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lpm_top/views.tcl FLOW_VARIANT=$(PARTITION_VARIANT) \
	  CORNER=$(2) VIEW_CORNER=$(3) VIEW_SOURCE=$(call view_source,$(1)) \
	  VIEW_DIR=$(top_views) LOG_DIR=$(top_views)/logs RUN_LOG_NAME_STEM=$(1)_$(3))
endef

views-top: $(partition_place)
	$(call partition_view,lpm_stage,WC,slow)
	$(call partition_view,lpm_stage,TC,typical)
	$(call partition_view,lpm_stage,BC,fast)
	$(call partition_view,lpm_fe,WC,slow)
	$(call partition_view,lpm_fe,TC,typical)
	$(call partition_view,lpm_fe,BC,fast)

# STAGES OF THE FLOW
# A change of the views or of the top's scripts reruns the floorplan and all
# that follows.
synth-top: $(if $(filter 1,$(KEEP_VIEWS)),,views-top)
	$(call orfs,lpm_top,synth)
	@python3 scripts/cell_count.py $(call reports,lpm_top)/synth_stat.txt

floorplan-top: synth-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call results,lpm_top)/2_floorplan.odb

$(call results,lpm_top)/2_floorplan.odb: $(call results,lpm_top)/1_synth.odb $(top_scripts) \
		$(FLOORPLAN_SCRIPTS) $(wildcard $(top_fe_views)/lpm_fe.lef $(top_fe_views)/lpm_fe_slow.lib \
		$(top_stage_views)/lpm_stage.lef $(top_stage_views)/lpm_stage_slow.lib)
	$(call orfs,lpm_top,clean_floorplan floorplan)

place-top: floorplan-top
	$(call orfs,lpm_top,place vars)

cts-top: place-top
	$(call orfs,lpm_top,cts NUM_CORES=$(TOP_CORES))

grt-top: cts-top
	$(call orfs,lpm_top,grt NUM_CORES=$(TOP_CORES))

route-top: cts-top
	$(call orfs,lpm_top,route NUM_CORES=$(TOP_CORES))

# As at the partitions (flow/lib/backend.rules.mk): the GDS is merged again
# only when its inputs change.
finish-top: route-top
	$(call orfs,lpm_top,finish NUM_CORES=$(TOP_CORES) -o check-klayout)

clean-top:
	$(call orfs,lpm_top,clean_all)

# MEASUREMENTS AT PLACEMENT
# $(call channels,DATABASE): the channels between the partitions of a top
# database against 12 um; also run on the final database by measure-final
channels = ODB=$(1) openroad -no_init -no_splash -exit scripts/channels.tcl
channels-top:
	$(call channels,$(call results,lpm_top)/3_place.odb)

# The partitions' measurements at placement, on the top (its partitions'
# views as the floorplan read them)
.PHONY: measure-top
measure-top:
	$(call write_vars,lpm_top)
	$(call openroad,lpm_top,3_place.odb,utilization.tcl)
	$(call openroad,lpm_top,3_place.odb,vt_share.tcl,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT))
	$(call openroad,lpm_top,3_place.odb,placed_timing.tcl,ROUTE_ESTIMATE=1)
	$(call channels,$(call results,lpm_top)/3_place.odb)

image-top:
	mkdir -p $(IMAGES)
	ODB=$(call results,lpm_top)/3_place.odb IMAGE=$(CURDIR)/$(IMAGES)/lpm_top_place.png \
	  GRID_IMAGE=$(BUILD)/lpm_top/lpm_top_grid.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lpm_top/image.tcl

# POWER SOURCES OF A GRADE
# The bump points that pdn_post.tcl wrote at the top's floorplan of the
# grade's variant, as the power sources of the grade's sign-off
# configuration (signoff/GRADE/lpm_top_sources.toml, committed)
.PHONY: grade-sources
grade-sources:
	@test "$(SPEED_GRADE)" != g1125 || { echo "grade-sources: release 1.1's sources stand in signoff/lpm_top.toml"; exit 1; }
	@test -f $(call results,lpm_top)/power_sources.toml || { echo "grade-sources: no power_sources.toml in $(call results,lpm_top)"; exit 1; }
	{ echo "# Generated by make grade-sources from the power_sources.toml that"; \
	  echo "# flow/lpm_top/pdn_post.tcl wrote at the floorplan of top variant $(VARIANT)"; \
	  echo "# (grade $(SPEED_GRADE)); make it again when the die or the grid changes."; \
	  cat $(call results,lpm_top)/power_sources.toml; } > signoff/$(SPEED_GRADE)/lpm_top_sources.toml

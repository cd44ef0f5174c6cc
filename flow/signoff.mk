# SIGN-OFF
# 'make signoff' builds each level's variant (STAGE_VARIANT, FE_VARIANT,
# TOP_VARIANT; release 1.1's when no variant is given), runs each level's
# full sign-off on it, then the project's own checks on the routed
# netlists: the chain flush of every level and flat timing at both corners
# in both modes. Every part runs before a failure stops the target. Only
# SIGNOFF PASS at every level is signed off. SIGNOFF_ARGS goes to each
# signoff run (--record, --release).
#
#   make signoff                            stage r4, front end r5, top t13
#   make signoff SPEED_GRADE=g125           the 1.25 GHz grade: stage g125,
#                                           front end g125e, top g125t
#
# A variant that flow/release.mk lists as an ECO variant is built by its
# ECO round on its base, which the plain flow builds first and which must
# match release 1.0's hashes (flow/lib/eco.rules.mk); it is signed off with
# the level's ECO configuration (signoff/LEVEL_eco.toml), whose [frozen]
# compares it with that base.
SIGNOFF_LEVELS := lpm_stage lpm_fe lpm_top
SIGNOFF_ARGS ?=

# The plain flow's variants under each level's variant
stage_plain = $(call plain_variant,lpm_stage,$(STAGE_VARIANT))
fe_plain = $(call plain_variant,lpm_fe,$(FE_VARIANT))
top_plain = $(call plain_variant,lpm_top,$(TOP_VARIANT))
# $(call is_eco,LEVEL): non-empty for an ECO variant
is_eco = $(call eco_base,$(1),$(call level_variant,$(1)))

# FULL BUILD OF THE PLAIN FLOW
# Both partitions side by side to their GDS and views (two runs of
# BACKEND_CORES threads), then the top on the views and GDS of each level's
# partition variant (an ECO variant's once its round has run).
.PHONY: build-all build-partitions build-stage-plain build-fe-plain build-top
build-stage-plain:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish-stage views-stage \
	  VARIANT=$(stage_plain)

build-fe-plain:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish-fe views-fe \
	  VARIANT=$(fe_plain)

build-partitions:
	$(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) build-stage-plain build-fe-plain

# The plain top reads each partition variant's own views folder
build-top:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish-top \
	  VARIANT=$(top_plain) PARTITION_VARIANT=$(STAGE_VARIANT) \
	  STAGE_PARTITION_VARIANT=$(STAGE_VARIANT) FE_PARTITION_VARIANT=$(FE_VARIANT) KEEP_VIEWS=1 \
	  STAGE_VIEWS=$(call variant_views,lpm_stage,$(STAGE_VARIANT)) \
	  FE_VIEWS=$(call variant_views,lpm_fe,$(FE_VARIANT))

build-all: signoff-eco-stage signoff-eco-fe
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) build-top

# SIGN-OFF RUNS
# SIGNOFF_JOBS, when given, caps each run's cores. An ECO variant's run
# takes the except list that its round wrote.
SIGNOFF_JOBS ?=
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
# $(call signoff_config,LEVEL): the configuration and its variables
signoff_config = $(if $(call is_eco,$(1)),$(SIGNOFF_CONFIGS)/$(1)_eco.toml -D start=$(call is_eco,$(1)),$(SIGNOFF_CONFIGS)/$(1).toml) \
	-D variant=$(call level_variant,$(1))
define signoff_frozen
	$(if $(call is_eco,$(1)),mkdir -p build/eco && \
	  cp $(call level_results,$(1))/frozen.toml build/eco/$(call signoff_name,$(1)).frozen.toml)
endef

.PHONY: signoff signoff-lpm_stage signoff-lpm_fe signoff-lpm_top signoff-own
signoff-lpm_stage signoff-lpm_fe: signoff-%:
	$(call signoff_frozen,$*)
	signoff run $(call signoff_config,$*) $(signoff_jobs) $(SIGNOFF_ARGS)

signoff-lpm_top:
	$(call signoff_frozen,lpm_top)
	signoff run $(call signoff_config,lpm_top) -D stage=$(STAGE_VARIANT) -D fe=$(FE_VARIANT) \
	  $(signoff_jobs) $(SIGNOFF_ARGS)

# The project's own checks of the signed-off databases: chain flush of each
# level, flat timing, the four-state check of the RTL top, and the final
# measurements (measure-final). Each part runs even when one before it
# failed; the target fails if any did.
signoff-own:
	@status=0; \
	for block in stage fe top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flush-$$block \
	    FLUSH_ODB=6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-all \
	  FLAT_SOURCE=signoff || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-final || status=1; \
	exit $$status

# FINAL MEASUREMENTS
# On each level's 6_final.odb of its variant: the SLVT share of the logic
# cells against SLVT_LIMIT_PCT (scripts/vt_share.tcl), and the channels
# between the top's partitions against 12 um (channels-top's command); each
# script stops with an error on a miss or on a database it cannot read.
measure_final_vt = ODB=$(call level_results,$(1))/6_final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	openroad -no_init -no_splash -exit -threads 1 scripts/vt_share.tcl
.PHONY: measure-final
measure-final:
	$(call measure_final_vt,lpm_stage)
	$(call measure_final_vt,lpm_fe)
	$(call measure_final_vt,lpm_top)
	$(call channels,$(call level_results,lpm_top)/6_final.odb)

# ORDER OF WORK
# After the partitions' plain build (two runs of BACKEND_CORES threads), the
# stage's sign-off (SIGNOFF_JOBS=4) runs beside the front end's ECO round;
# then the top's plain build, on the partitions' release variants, beside
# the front end's sign-off; then the top's ECO round, if it has one, and
# its sign-off, so that about 15 cores are busy. A
# sign-off run that fails does not stop the others: each writes its status
# into build/signoff_status, and the target fails at the end.
SIGNOFF_STATUS := build/signoff_status$(call grade_part,-)
signoff_mark = mkdir -p $(SIGNOFF_STATUS) && echo $(2) > $(SIGNOFF_STATUS)/$(1)
# (each call sits alone in an if branch: "a && b || c && d" would run d always)

.PHONY: signoff-build-top signoff-eco-stage signoff-eco-fe signoff-eco-top \
	signoff-run-stage signoff-run-fe signoff-run-top signoff-levels
signoff-build-top: signoff-eco-stage signoff-eco-fe
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) build-top

signoff-eco-stage signoff-eco-fe: signoff-eco-%: build-partitions
	$(if $(call is_eco,$(if $(filter stage,$*),lpm_stage,lpm_fe)), \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-$*)

signoff-eco-top: signoff-build-top signoff-eco-stage signoff-eco-fe
	$(if $(call is_eco,lpm_top),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-top)

signoff-run-stage: signoff-eco-stage
signoff-run-fe: signoff-eco-fe
signoff-run-stage signoff-run-fe: signoff-run-%:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    signoff-$(if $(filter stage,$*),lpm_stage,lpm_fe) SIGNOFF_JOBS=4; then \
	  $(call signoff_mark,$*,0); else $(call signoff_mark,$*,1); fi

signoff-run-top: signoff-eco-top signoff-run-stage signoff-run-fe
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-lpm_top; then \
	  $(call signoff_mark,top,0); else $(call signoff_mark,top,1); fi

signoff-levels: signoff-run-top

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@echo "signoff: lpm_stage $(STAGE_VARIANT), lpm_fe $(FE_VARIANT), lpm_top $(TOP_VARIANT)"
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 -f $(firstword $(MAKEFILE_LIST)) signoff-levels || status=1; \
	for level in stage fe top; do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" != 0 ]; then \
	    echo "signoff: the $$level's sign-off did not pass"; status=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own || status=1; \
	exit $$status

# ROUTED LAYOUT PICTURES
# doc/images/BLOCK_route.png from each level's 6_final.odb
route_image = ODB=$(BUILD)/$(1)/results/asap7/$(1)/$(2)/6_final.odb \
	IMAGE=$(CURDIR)/$(IMAGES)/$(1)_route.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_image.tcl

.PHONY: images-route
images-route:
	mkdir -p $(IMAGES)
	$(call route_image,lpm_stage,$(STAGE_VARIANT))
	$(call route_image,lpm_fe,$(FE_VARIANT))
	$(call route_image,lpm_top,$(TOP_VARIANT))

# IR DROP MAPS
# doc/images/LEVEL_NET_ir.png from each level's last sign-off run
# (build/signoff/LEVEL/ir/NET.voltage.csv), red at 3% of the 0.7 V supply,
# drawn by scripts/ir_map.py, the partitions' pins at the top as squares;
# its summary lines go to build/signoff/ir_maps.txt
.PHONY: ir-maps
ir-maps:
	mkdir -p $(IMAGES)
	@rm -f build/signoff/ir_maps$(call signoff_name,).txt
	@for level in lpm_stage lpm_fe lpm_top; do \
	  zoom=$$([ $$level = lpm_top ] && echo 2 || echo 3); \
	  for net in VDD VSS; do \
	    line=$$(python3 scripts/ir_map.py build/signoff/$$level$(call signoff_name,)/ir/$$net.voltage.csv $$net 0.7 \
	      $(IMAGES)/$${level}_$${net}_ir.png --zoom $$zoom --block 'u_(fe|stage[0-3])') || exit 1; \
	    echo "$$line" | tee -a build/signoff/ir_maps$(call signoff_name,).txt; \
	  done; \
	done

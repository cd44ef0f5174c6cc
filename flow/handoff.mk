# HAND-OFF VIEWS
# Included from the Makefile, whose BUILD, FLOW_HOME, DONT_USE and variants
# of each level (STAGE_VARIANT, FE_VARIANT, TOP_VARIANT) it uses, after
# flow/scan.mk, whose top_partition_variants it uses. Reads each level's
# routed results and sign-off extraction; runs no flow step.
#
#   handoff        build/handoff: per level GDS, netlist, SPEF at SS and FF,
#                  SDC per mode and Liberty views at SS and FF, LEF abstracts
#                  of every level, and MANIFEST.json over them all
#   check-handoff  the manifest checker on the cases in tests/cases/handoff,
#                  and the input search on a variant that does not exist
#
#   make handoff                          release's variants (flow/release.mk)
#   make handoff STAGE_VARIANT=r4 FE_VARIANT=r5 TOP_VARIANT=t12
#   make handoff VARIANT=r4 TOP_VARIANT=t11   both partitions r4
#   make handoff SPEED_GRADE=g125         the grade's release variants, into
#                                         build/handoff-g125
#
# Each level's run is its own variant; the manifest records each. Each Liberty
# view is written by scripts/handoff_view.tcl in an openroad session of its
# own with one corner loaded, in the level's flow environment (written by
# the flow's vars target into build/handoff_work, which only prints
# variables). The top's views take the partitions' hand-off views of the
# same corner, so the partitions' sessions run first. build/handoff and
# build/handoff_work are written anew each time and are never committed.
# A grade other than release 1.1's (flow/lib/grade.mk) has folders of its
# own, reads its sign-off folders and writes its name into every SDC.
HANDOFF := $(CURDIR)/build/handoff$(call signoff_name,)
HANDOFF_WORK := $(CURDIR)/build/handoff_work$(call signoff_name,)
HANDOFF_CASES := $(CURDIR)/tests/cases/handoff
HANDOFF_THREADS := 2

# $(call handoff_vars,BLOCK,VARIANT[,SETTINGS]): the flow environment of one
# level's run, as vars.sh in build/handoff_work/BLOCK
handoff_vars = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	FLOW_VARIANT=$(2) NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS='$(DONT_USE)' $(3) \
	vars OBJECTS_DIR=$(HANDOFF_WORK)/$(1) > /dev/null

handoff_partition_libs = $(HANDOFF)/lpm_fe/lpm_fe_$(1).lib $(HANDOFF)/lpm_stage/lpm_stage_$(1).lib

# $(call handoff_view,BLOCK,CORNER,LIBERTY FILES[,LEF]): one Liberty view
# (and LEF), in a session of its own; CORNERS is emptied so that the flow's
# loader reads LIBERTY FILES as the one corner
define handoff_view
	cd $(FLOW_HOME) && export FLOW_HOME=$(FLOW_HOME) && . $(HANDOFF_WORK)/$(1)/vars.sh && \
	export CORNERS= LIB_FILES="$(3)" RESULTS_DIR=$(HANDOFF_WORK)/$(1) VIEW_SDC=1 \
	  HANDOFF_SDC=view.sdc HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  HANDOFF_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib HANDOFF_LIBRARY=$(1)_$(2) HANDOFF_LEF=$(4) && \
	openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  $(CURDIR)/scripts/handoff_view.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1 || \
	  { tail -n 30 $(HANDOFF_WORK)/logs/$(1)_$(2).log; echo "handoff: $(1) $(2) view failed"; exit 1; }
	grep '^handoff' $(HANDOFF_WORK)/logs/$(1)_$(2).log

endef

.PHONY: handoff check-handoff
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	@date +%s > $(HANDOFF_WORK)/start
	python3 scripts/handoff.py inputs --root $(CURDIR) --stage-variant $(STAGE_VARIANT) \
	  --fe-variant $(FE_VARIANT) --top-variant $(TOP_VARIANT) --grade $(SPEED_GRADE) \
	  --signoff-name=$(call signoff_name,LEVEL) --out $(HANDOFF_WORK)/inputs.json
	python3 scripts/handoff.py stage --inputs $(HANDOFF_WORK)/inputs.json \
	  --out $(HANDOFF) --work $(HANDOFF_WORK)
	$(call handoff_vars,lpm_fe,$(FE_VARIANT))
	$(call handoff_vars,lpm_stage,$(STAGE_VARIANT))
	$(call handoff_vars,lpm_top,$(TOP_VARIANT),$(top_partition_variants))
	$(call handoff_view,lpm_fe,SS,$$SLOW_LIB_FILES,$(HANDOFF)/lpm_fe/lpm_fe.lef)
	$(call handoff_view,lpm_fe,FF,$$FAST_LIB_FILES)
	$(call handoff_view,lpm_stage,SS,$$SLOW_LIB_FILES,$(HANDOFF)/lpm_stage/lpm_stage.lef)
	$(call handoff_view,lpm_stage,FF,$$FAST_LIB_FILES)
	$(call handoff_view,lpm_top,SS,$$WC_NLDM_LIB_FILES $(call handoff_partition_libs,SS),$(HANDOFF)/lpm_top/lpm_top.lef)
	$(call handoff_view,lpm_top,FF,$$BC_NLDM_LIB_FILES $(call handoff_partition_libs,FF))
	python3 scripts/handoff.py manifest --inputs $(HANDOFF_WORK)/inputs.json --out $(HANDOFF)
	python3 scripts/handoff.py check --sources $(HANDOFF)/MANIFEST.json
	@echo "handoff: grade $(SPEED_GRADE), stage $(STAGE_VARIANT), front end $(FE_VARIANT) and top $(TOP_VARIANT) in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'

# The checker must pass the good cases (both partitions of one variant,
# each partition its own, the form of release 1.0's manifests with one
# variant for both partitions, and a manifest of grade g125 whose mode SDCs
# set it) and fail each broken one (a listed file missing, a file changed
# after the manifest, a view left out, a view of another variant, a fast
# Liberty view with the slow clock-to-output, no variant of each level, mode
# SDCs of another grade than the manifest's); the input search must fail on a variant that has
# no results. Needs no database.
HANDOFF_GOOD := good good_mixed good_one_partition_variant good_g125
HANDOFF_BROKEN := missing_file changed_file missing_view other_variant slow_fast_view no_variants other_grade
check-handoff:
	@for case in $(HANDOFF_GOOD); do \
	  python3 scripts/handoff.py check $(HANDOFF_CASES)/$$case.json > /dev/null || \
	    { echo "FAIL handoff check refused $$case.json"; exit 1; }; \
	  echo "ok   handoff check passes $$case.json"; \
	done
	@for case in $(HANDOFF_BROKEN); do \
	  if python3 scripts/handoff.py check $(HANDOFF_CASES)/$$case.json > /dev/null 2>&1; then \
	    echo "FAIL handoff check accepted $$case.json"; exit 1; \
	  fi; \
	  echo "ok   handoff check fails on $$case.json"; \
	done
	@if python3 scripts/handoff.py inputs --root $(CURDIR) --stage-variant handoff-no-such-run \
	    --fe-variant handoff-no-such-run --top-variant handoff-no-such-run --grade $(SPEED_GRADE) \
	    --signoff-name=$(call signoff_name,LEVEL) --out $(BUILD)/handoff_cases/inputs.json > /dev/null 2>&1; then \
	  echo "FAIL handoff inputs accepted a variant without results"; exit 1; \
	fi
	@echo "ok   handoff inputs fails on a variant without results"

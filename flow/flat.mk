# FLAT TIMING
# The top timed with its partitions' netlists linked in, at one corner and in
# one mode a run: make flat-timing CORNER=slow|fast MODE=func|shift.
# FLAT_SOURCE=signoff reads each level's netlist and extracted SPEF from its
# sign-off run; FLAT_SOURCE=place writes both from the placed databases, with
# the placer's estimated parasitics.
CORNER ?= slow
MODE ?= func
FLAT_SOURCE ?= signoff
FLAT := $(CURDIR)/build/flat
flat_levels := lpm_top lpm_fe lpm_stage

ifeq ($(FLAT_SOURCE),place)
flat_netlist = $(FLAT)/place/$(1).v
flat_spef = $(FLAT)/place/$(1).spef
flat_parasitics := estimated
flat_inputs := flat-place
else
flat_netlist = $(CURDIR)/build/signoff/$(1)/layout/final.v
flat_spef = $(CURDIR)/build/signoff/$(1)/parasitics/$(if $(filter fast,$(CORNER)),FF,SS).spef
flat_parasitics := extracted
flat_inputs :=
endif

# $(call flat_sta,SETTINGS): flat_timing.tcl on the files of FLAT_SOURCE;
# SETTINGS come last and replace any of them
flat_sta = CORNER=$(CORNER) MODE=$(MODE) FLAT_PARASITICS=$(flat_parasitics) \
	FLAT_OUT=$(FLAT)/$(FLAT_SOURCE) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	FLAT_TOP_NETLIST=$(call flat_netlist,lpm_top) FLAT_FE_NETLIST=$(call flat_netlist,lpm_fe) \
	FLAT_STAGE_NETLIST=$(call flat_netlist,lpm_stage) FLAT_TOP_SPEF=$(call flat_spef,lpm_top) \
	FLAT_FE_SPEF=$(call flat_spef,lpm_fe) FLAT_STAGE_SPEF=$(call flat_spef,lpm_stage) $(1) \
	sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/flat_timing.tcl

.PHONY: flat-timing flat-place flat-timing-bad
flat-timing: $(flat_inputs)
	$(call flat_sta)

# Netlist and estimated SPEF of each level from its placed database
define flat_place
$(FLAT)/place/$(1).spef: $(call results,$(1))/3_place.odb scripts/flat_timing.place.tcl
	$$(call write_vars,$(1))
	$$(call openroad,$(1),3_place.odb,flat_timing.place.tcl,FLAT_NETLIST=$(FLAT)/place/$(1).v FLAT_SPEF=$$@)
endef
$(foreach level,$(flat_levels),$(eval $(call flat_place,$(level))))
flat-place: $(foreach level,$(flat_levels),$(FLAT)/place/$(level).spef)

# FLAT TIMING ON BAD INPUT
# flat_timing.tcl must stop with status 1 on a missing SPEF and on a top
# netlist whose stage 3 instance has another name.
flat-timing-bad: $(flat_inputs)
	@mkdir -p $(FLAT)/bad
	@sed 's/\<u_stage3\>/u_stage9/' $(call flat_netlist,lpm_top) > $(FLAT)/bad/lpm_top_renamed.v
	@for case in missing_spef renamed_instance; do \
	  if [ $$case = missing_spef ]; then \
	    $(call flat_sta,FLAT_OUT=$(FLAT)/bad FLAT_STAGE_SPEF=$(FLAT)/bad/missing.spef) > $(FLAT)/bad/$$case.log 2>&1; \
	  else \
	    $(call flat_sta,FLAT_OUT=$(FLAT)/bad FLAT_TOP_NETLIST=$(FLAT)/bad/lpm_top_renamed.v) > $(FLAT)/bad/$$case.log 2>&1; \
	  fi; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL flat_timing gave status $$status on $$case"; exit 1; fi; \
	  echo "ok   flat_timing stops on $$case: $$(grep '^flat_timing:' $(FLAT)/bad/$$case.log)"; \
	done

# Both corners in both modes; every run is made before a failure stops it.
.PHONY: flat-timing-all
flat-timing-all: $(flat_inputs)
	@status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	    CORNER=$$corner MODE=$$mode || status=1; \
	done; done; \
	exit $$status

# BUS TABLE
# Long-bus figures from each level's layout, routed where it is and placed
# otherwise, and the flat timing tables of FLAT_SOURCE, into the hand-off
# notes
bus_database = $(firstword $(wildcard $(call results,$(1))/6_final.odb) $(call results,$(1))/3_place.odb)

.PHONY: bus-table
bus-table:
	mkdir -p $(FLAT)/bus
	$(foreach level,$(flat_levels),ODB=$(call bus_database,$(level)) BUS_OUT=$(FLAT)/bus/$(level).tsv \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bus_table.tcl &&) true
	python3 scripts/bus_table.py --timing $(FLAT)/$(FLAT_SOURCE)/flat_timing_*.tsv \
	  --layout $(foreach level,$(flat_levels),$(FLAT)/bus/$(level).tsv) --spec doc/spec.rst --out doc/handoff.rst

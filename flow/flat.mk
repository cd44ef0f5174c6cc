# FLAT TIMING
# The top timed with its partitions' netlists linked in, at one corner and in
# one mode a run: make flat-timing CORNER=slow|fast MODE=func|shift.
# FLAT_SOURCE=signoff reads each level's netlist and extracted SPEF from its
# sign-off run; FLAT_SOURCE=place writes both from the placed databases, with
# the placer's estimated parasitics.
CORNER ?= slow
MODE ?= func
FLAT_SOURCE ?= signoff
FLAT := $(CURDIR)/build/flat$(call signoff_name,)
flat_levels := lpm_top lpm_fe lpm_stage

ifeq ($(FLAT_SOURCE),place)
flat_netlist = $(FLAT)/place/$(1).v
flat_spef = $(FLAT)/place/$(1).spef
flat_parasitics := estimated
flat_inputs := flat-place
else
flat_netlist = $(CURDIR)/build/signoff/$(call signoff_name,$(1))/layout/final.v
flat_spef = $(CURDIR)/build/signoff/$(call signoff_name,$(1))/parasitics/$(if $(filter fast,$(CORNER)),FF,SS).spef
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
# netlist whose stage 3 instance has another name, and end with status 2,
# slew over the limit, when every pin's limit is lowered to 100 ps.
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
	@$(call flat_sta,FLAT_OUT=$(FLAT)/bad FLAT_MAX_SLEW_PS=100) > $(FLAT)/bad/low_slew_limit.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q '^flat timing: slew over the limit' $(FLAT)/bad/low_slew_limit.log; then \
	    echo "FAIL flat_timing gave status $$status on low_slew_limit"; exit 1; fi; \
	  echo "ok   flat_timing fails on low_slew_limit: $$(grep '^flat timing: slew' $(FLAT)/bad/low_slew_limit.log)"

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
# Long-bus figures from each level's layout (the routed 6_final.odb of its
# variant where it exists, the placed 3_place.odb otherwise), joined hop by hop
# with the flat timing tables of FLAT_SOURCE, into the hand-off notes. Each
# level is read in its own variant (the Makefile's STAGE_VARIANT, FE_VARIANT
# and TOP_VARIANT, as for sign-off):
#
#   make bus-table FLAT_SOURCE=signoff          the release's variants
#   make bus-table STAGE_VARIANT=r4 FE_VARIANT=r5 TOP_VARIANT=t12 FLAT_SOURCE=signoff
#   make bus-table VARIANT=r4 TOP_VARIANT=t11 FLAT_SOURCE=signoff
#
# check-bus-table runs the generator on good input into a copy of the notes,
# then on each bad case of tests/cases/bus_table, where it must stop. The
# timing cases are copied into the check folder first, so that the
# generator's own test (a flat timing table older than a netlist is stale)
# passes them on to the test that the case is for, whatever the clone's dates.
bus_variant = $(call level_variant,$(1))
bus_results = $(call level_results,$(1))
bus_database = $(firstword $(wildcard $(call bus_results,$(1))/6_final.odb) $(call bus_results,$(1))/3_place.odb)
bus_layout = $(FLAT)/bus/$(1)_$(call bus_variant,$(1)).tsv
bus_timing = $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT)/$(FLAT_SOURCE)/flat_timing_$(corner)_$(mode).tsv))
bus_measure = mkdir -p $(FLAT)/bus && $(foreach level,$(flat_levels),ODB=$(call bus_database,$(level)) \
	BUS_OUT=$(call bus_layout,$(level)) openroad -no_init -no_splash -exit -threads 1 scripts/bus_table.tcl &&) true
# $(call bus_python,SETTINGS): the generator; SETTINGS come last and replace any
bus_python = python3 scripts/bus_table.py --timing $(bus_timing) --flat-source $(FLAT_SOURCE) \
	--flat-netlist $(foreach level,$(flat_levels),$(level)=$(call flat_netlist,$(level))) \
	--layout $(foreach level,$(flat_levels),$(level)=$(call bus_layout,$(level))) \
	--stage-variant $(STAGE_VARIANT) --fe-variant $(FE_VARIANT) --top-variant $(TOP_VARIANT) --spec doc/spec.rst --out $(HANDOFF_NOTES) $(1)
BUS_CASES := $(CURDIR)/tests/cases/bus_table

.PHONY: bus-table check-bus-table
bus-table:
	$(bus_measure)
	$(call bus_python)

check-bus-table:
	@{ $(bus_measure); } > /dev/null
	@mkdir -p $(FLAT)/bus/check
	@cp $(HANDOFF_NOTES) $(FLAT)/bus/check/handoff.rst
	@$(call bus_python,--out $(FLAT)/bus/check/handoff.rst) > /dev/null || \
	  { echo "FAIL bus_table stops on good input"; exit 1; }
	@echo "ok   bus_table runs on good input"
	@cp $(FLAT)/bus/check/handoff.rst $(FLAT)/bus/check/good.rst
	@check() { \
	  if "$$@" --out $(FLAT)/bus/check/handoff.rst > /dev/null 2> $(FLAT)/bus/check/stderr; then \
	    echo "FAIL bus_table accepted $$case"; exit 1; \
	  fi; \
	  if ! grep -q "$$want" $(FLAT)/bus/check/stderr || \
	     ! cmp -s $(FLAT)/bus/check/handoff.rst $(FLAT)/bus/check/good.rst; then \
	    echo "FAIL bus_table on $$case: $$(cat $(FLAT)/bus/check/stderr)"; exit 1; \
	  fi; \
	  echo "ok   bus_table stops on $$case: $$(cat $(FLAT)/bus/check/stderr)"; \
	}; \
	cp $(BUS_CASES)/truncated_mid_line.tsv $(BUS_CASES)/truncated_at_line.tsv $(FLAT)/bus/check/; \
	case=truncated_mid_line.tsv want="unparsed line"; \
	  check $(call bus_python,--timing $(FLAT)/bus/check/truncated_mid_line.tsv $(wordlist 2,4,$(bus_timing))); \
	case=truncated_at_line.tsv want="the flat timing has no"; \
	  check $(call bus_python,--timing $(FLAT)/bus/check/truncated_at_line.tsv $(wordlist 2,4,$(bus_timing))); \
	case=missing_timing.tsv want="cannot read"; \
	  check $(call bus_python,--timing $(BUS_CASES)/missing_timing.tsv $(wordlist 2,4,$(bus_timing))); \
	case=layout_short_path.tsv want="unparsed line"; \
	  check $(call bus_python,--layout lpm_top=$(BUS_CASES)/layout_short_path.tsv \
	    $(foreach level,lpm_fe lpm_stage,$(level)=$(call bus_layout,$(level)))); \
	case=spec_no_walk_bound.rst want="no walk total"; \
	  check $(call bus_python,--spec $(BUS_CASES)/spec_no_walk_bound.rst)
	@if ODB=tests/cases/measure/not_a_database.odb BUS_OUT=$(FLAT)/bus/check/bad.tsv \
	    openroad -no_init -no_splash -exit -threads 1 scripts/bus_table.tcl > /dev/null 2>&1; then \
	  echo "FAIL bus_table.tcl accepted not_a_database.odb"; exit 1; \
	fi
	@echo "ok   bus_table.tcl stops on not_a_database.odb"

# PARTITION BUDGETS
# The port budgets of the partitions with the least flat-timing slack of the
# hops through each group, into the hand-off notes (scripts/budget_table.py):
#
#   make budget-table FLAT_SOURCE=signoff BUDGET_RUN='run closure-2 (r4 / t11)'
BUDGET_RUN ?= the flat timing of FLAT_SOURCE=$(FLAT_SOURCE)
.PHONY: budget-table
budget-table:
	python3 scripts/budget_table.py --timing $(bus_timing) --period $(GRADE_PERIOD_PS) \
	  --source "$(BUDGET_RUN), tables $(patsubst $(CURDIR)/%,%,$(FLAT))/$(FLAT_SOURCE)/flat_timing_CORNER_MODE.tsv" \
	  --out $(HANDOFF_NOTES)

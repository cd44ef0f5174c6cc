FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
# Python with the klayout module, for the GDS steps
PYTHON_EXE ?= python3

# FLOW SETTINGS
# Four threads a run up to placement and seven in the back end, so that two
# partitions can run side by side and every run repeats exactly. The platform overwrites DONT_USE_CELLS, so it is set
# here: DFFHQx4 has no scan twin.
NUM_CORES := 4
BACKEND_CORES := 7
BUILD := $(CURDIR)/build/flow

# SPEED GRADE
# SPEED_GRADE=g125 builds and signs off the 1.25 GHz grade, in variants of
# its own whose names begin with g125; the default is release 1.1's grade.
include flow/lib/grade.mk
VARIANT ?= $(if $(filter g1125,$(SPEED_GRADE)),base,$(SPEED_GRADE))
# The plain top reads its partitions' views from a folder of its grade's
export TOP_VIEWS := $(BUILD)/lpm_top/views$(call grade_part,-)

# VARIANTS OF EACH LEVEL
# The steps that read several levels (sign-off, flat timing, scan flush,
# hand-off) take each level's variant: STAGE_VARIANT, FE_VARIANT and
# TOP_VARIANT, each VARIANT unless given. With no variant on the command
# line they are the release's (flow/release.mk).
include flow/release.mk
STAGE_VARIANT ?= $(VARIANT)
FE_VARIANT ?= $(VARIANT)
TOP_VARIANT ?= $(VARIANT)
level_variant = $(if $(filter lpm_stage,$(1)),$(STAGE_VARIANT),$(if $(filter lpm_fe,$(1)),$(FE_VARIANT),$(TOP_VARIANT)))
# A variant belongs to the grade that its name begins with, g1125 otherwise
variant_grade = $(if $(filter g125%,$(1)),g125,g1125)
$(foreach variant,$(sort $(VARIANT) $(STAGE_VARIANT) $(FE_VARIANT) $(TOP_VARIANT)), \
  $(if $(filter-out $(SPEED_GRADE),$(call variant_grade,$(variant))), \
    $(error variant $(variant) is of grade $(call variant_grade,$(variant)), not SPEED_GRADE $(SPEED_GRADE))))
level_results = $(BUILD)/$(1)/results/asap7/$(1)/$(call level_variant,$(1))
level_reports = $(BUILD)/$(1)/reports/asap7/$(1)/$(call level_variant,$(1))
# $(call variant_views,BLOCK,VARIANT): a partition variant's LEF and Liberty
# views, one corner a session, which a top built on that variant reads
variant_views = $(BUILD)/views/$(1)/$(2)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The specification's bound on the SLVT share of each level's logic cells, in
# percent, for scripts/vt_share.tcl at placement and on the final databases
SLVT_LIMIT_PCT := 35

# $(call orfs,BLOCK,TARGETS): one job inside, since goals such as
# clean_floorplan and floorplan must run in order; runs of different blocks
# may still go side by side
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' $(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
reports = $(BUILD)/$(1)/reports/asap7/$(1)/$(VARIANT)

# $(call openroad,BLOCK,DATABASE,SCRIPT[,SETTINGS]): a script of our own in
# the flow's environment of one block, on one of its databases. The
# environment is written to a folder of its own, which no other run rewrites.
measure_vars = $(BUILD)/$(1)/measure/vars
openroad = cd $(FLOW_HOME) && export FLOW_HOME=$(FLOW_HOME) && . $(call measure_vars,$(1)).sh && \
	ODB=$(call results,$(1))/$(2) $(4) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	$(CURDIR)/scripts/$(3)
write_vars = $(call orfs,$(1),vars OBJECTS_DIR=$(BUILD)/$(1)/measure) > /dev/null

FLOORPLAN_SCRIPTS := flow/lib/partition.mk flow/lib/partition_pdn.tcl flow/lib/floorplan.tcl flow/lib/grid.tcl flow/lib/scan.tcl flow/lib/scan_swap_hook.tcl

.PHONY: all
all: place-stage place-fe

# FLOW OF ONE PARTITION
# synth-SHORT, floorplan-SHORT, place-SHORT, measure-SHORT and image-SHORT
# for a block.
# The flow tracks the RTL itself; a change of the floorplan scripts or the
# setup reruns the floorplan and all that follows.
define partition
.PHONY: synth-$(1) floorplan-$(1) place-$(1) measure-$(1) image-$(1) clean-$(1)
synth-$(1):
	$$(call orfs,$(2),synth)
	@python3 scripts/cell_count.py $$(call reports,$(2))/synth_stat.txt

floorplan-$(1): synth-$(1)
	$$(MAKE) --no-print-directory $$(call results,$(2))/2_floorplan.odb

$$(call results,$(2))/2_floorplan.odb: $$(call results,$(2))/1_synth.odb flow/$(2)/config.mk \
		flow/$(2)/floorplan.tcl $$(FLOORPLAN_SCRIPTS)
	$$(call orfs,$(2),clean_floorplan floorplan)

place-$(1): floorplan-$(1)
	$$(call orfs,$(2),place)

measure-$(1):
	$$(call write_vars,$(2))
	$$(call openroad,$(2),3_place.odb,utilization.tcl)
	$$(call openroad,$(2),3_place.odb,vt_share.tcl,SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT))
	$$(call openroad,$(2),3_place.odb,placed_timing.tcl,ROUTE_ESTIMATE=1)
	$$(call openroad,$(2),3_place.odb,edge_registers.tcl)

image-$(1):
	$$(call write_vars,$(2))
	mkdir -p $(CURDIR)/$(IMAGES)
	$$(call openroad,$(2),3_place.odb,layout_image.tcl,QT_QPA_PLATFORM=offscreen \
		IMAGE=$(CURDIR)/$(IMAGES)/$(2)_place.png)

clean-$(1):
	$$(call orfs,$(2),clean_all)
endef

$(eval $(call partition,stage,lpm_stage))
$(eval $(call partition,fe,lpm_fe))

# MEASUREMENT SCRIPTS ON BAD INPUT
# Each script must stop with an error on a file that is no database and on a
# design without cells, and the cell count on a report without a cell table.
CASES := $(CURDIR)/tests/cases/measure
EMPTY_DATABASE := $(BUILD)/measure_cases/empty_block.odb

.PHONY: check-measure
check-measure:
	@mkdir -p $(dir $(EMPTY_DATABASE))
	@ODB=$(EMPTY_DATABASE) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit \
	  $(CASES)/empty_block.tcl > /dev/null
	@for database in $(CASES)/not_a_database.odb $(EMPTY_DATABASE); do \
	  for script in utilization vt_share edge_registers placed_timing; do \
	    if ODB=$$database SCRIPTS_DIR=$(FLOW_HOME)/scripts openroad -no_init -no_splash -exit \
	        scripts/$$script.tcl > /dev/null 2>&1; then \
	      echo "FAIL $$script accepted $$(basename $$database)"; exit 1; \
	    fi; \
	    echo "ok   $$script fails on $$(basename $$database)"; \
	  done; \
	done
	@if python3 scripts/cell_count.py $(CASES)/synth_stat_no_cells.txt > /dev/null 2>&1; then \
	  echo "FAIL cell_count accepted a report without cells"; exit 1; \
	fi
	@echo "ok   cell_count fails on synth_stat_no_cells.txt"

# The IR map on a good file and on each bad one in tests/cases/ir_map
IR_MAP_CASES := $(CURDIR)/tests/cases/ir_map
.PHONY: check-ir-map
check-ir-map:
	@mkdir -p $(BUILD)/ir_map_cases
	@python3 scripts/ir_map.py $(IR_MAP_CASES)/good.csv VDD 0.7 $(BUILD)/ir_map_cases/good.png > /dev/null || \
	  { echo "FAIL ir_map refused good.csv"; exit 1; }
	@echo "ok   ir_map draws good.csv"
	@for case in wrong_header unread_row above_supply no_pin short_row missing; do \
	  if python3 scripts/ir_map.py $(IR_MAP_CASES)/$$case.csv VDD 0.7 $(BUILD)/ir_map_cases/$$case.png \
	      > /dev/null 2>&1; then \
	    echo "FAIL ir_map accepted $$case.csv"; exit 1; \
	  fi; \
	  echo "ok   ir_map fails on $$case.csv"; \
	done

# The budget table on good flat-timing tables and on each bad one in
# tests/cases/budget_table (each bad table stands in for the slow func one)
BUDGET_CASES := $(CURDIR)/tests/cases/budget_table
budget_good = $(foreach table,slow_func fast_func slow_shift fast_shift,$(BUDGET_CASES)/good_$(table).tsv)
.PHONY: check-budget-table
check-budget-table:
	@mkdir -p $(BUILD)/budget_cases
	@cp $(BUDGET_CASES)/notes.rst $(BUILD)/budget_cases/notes.rst
	@python3 scripts/budget_table.py --period 888.9 --timing $(budget_good) --source cases \
	  --out $(BUILD)/budget_cases/notes.rst > /dev/null || { echo "FAIL budget_table refused good tables"; exit 1; }
	@grep -q '+10.0 / +10.0' $(BUILD)/budget_cases/notes.rst || { echo "FAIL budget_table wrote no slack"; exit 1; }
	@echo "ok   budget_table writes the good tables"
	@for case in bad_header bad_slack missing_hop wrong_corner missing; do \
	  cp $(BUDGET_CASES)/notes.rst $(BUILD)/budget_cases/notes.rst; \
	  if python3 scripts/budget_table.py --period 888.9 --timing $(BUDGET_CASES)/$${case}_slow_func.tsv \
	      $(filter-out %slow_func.tsv,$(budget_good)) --source cases \
	      --out $(BUILD)/budget_cases/notes.rst > /dev/null 2>&1; then \
	    echo "FAIL budget_table accepted $$case"; exit 1; \
	  fi; \
	  echo "ok   budget_table fails on $$case"; \
	done
	@cp $(BUDGET_CASES)/notes.rst $(BUILD)/budget_cases/notes.rst
	@if python3 scripts/budget_table.py --period 0.8889 --timing $(budget_good) --source cases \
	    --out $(BUILD)/budget_cases/notes.rst > /dev/null 2>&1; then \
	  echo "FAIL budget_table accepted a period in ns"; exit 1; \
	fi
	@echo "ok   budget_table fails on a period in ns"
	@cp $(BUDGET_CASES)/notes_no_markers.rst $(BUILD)/budget_cases/notes.rst
	@if python3 scripts/budget_table.py --period 888.9 --timing $(budget_good) --source cases \
	    --out $(BUILD)/budget_cases/notes.rst > /dev/null 2>&1; then \
	  echo "FAIL budget_table accepted notes without markers"; exit 1; \
	fi
	@echo "ok   budget_table fails on notes without markers"

# The partitions' via renaming on three small GDS files
.PHONY: check-gds-via-names
check-gds-via-names:
	$(PYTHON_EXE) tests/cases/gds_via_names/check.py $(BUILD)/gds_via_names_cases

# OTHER RULES
# Back end and ECO rounds of the partitions, the top, scan checks, flat
# timing and sign-off
include flow/lib/backend.rules.mk
include flow/lib/eco.rules.mk
include flow/lpm_top/rules.mk
include flow/scan.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/pin_plan.mk
include flow/mutants.mk

# TESTS
# The landing checks: model tests, lock, design, bench, coverage and mutants
# at every level, the partitions placed with their checks, early sign-off
.PHONY: ci vectors
ci:
	bash scripts/ci.sh

vectors:
	PYTHONPATH=model python3 -m lpm.vectors --out tests/cases

# The start-hash check on a stand-in database: the good list passes; a wrong
# hash, a missing database, an unparsed line, a list without the variant and
# DEF digits of a file that is no database each fail. Then on three real
# databases of one cell (tests/cases/start_hashes/make_databases.tcl), with
# the list of base.odb's file and DEF digits: same.odb, whose bytes differ
# by a property that DEF does not hold, passes by its DEF; moved.odb, one
# cell moved, fails.
START_CASES := $(CURDIR)/tests/cases/start_hashes
START_WORK := $(CURDIR)/build/start_hashes
start_case_build = $(START_WORK)/$(1)/build/blk/results/asap7/blk/v1
.PHONY: check-start-hashes
check-start-hashes:
	@python3 scripts/check_start.py --hashes $(START_CASES)/good.sha1 --build $(START_CASES)/build \
	  blk v1 > /dev/null || { echo "FAIL check_start refused good.sha1"; exit 1; }
	@echo "ok   check_start passes good.sha1"
	@for case in wrong_hash missing_file unparsed_line other_variant def_unreadable; do \
	  if python3 scripts/check_start.py --hashes $(START_CASES)/$$case.sha1 \
	      --build $(START_CASES)/build blk v1 > /dev/null 2>&1; then \
	    echo "FAIL check_start accepted $$case.sha1"; exit 1; \
	  fi; \
	  echo "ok   check_start fails on $$case.sha1"; \
	done
	@rm -rf $(START_WORK) && mkdir -p $(START_WORK)/databases $(call start_case_build,same) \
	  $(call start_case_build,moved)
	@FLOW_HOME=$(FLOW_HOME) OUT=$(START_WORK)/databases openroad -no_init -no_splash -exit -threads 1 \
	  $(START_CASES)/make_databases.tcl > $(START_WORK)/databases/log 2>&1 || \
	  { echo "FAIL the stand-in databases were not written ($(START_WORK)/databases/log)"; exit 1; }
	@python3 scripts/check_start.py --content $(START_WORK)/databases/base.odb | \
	  awk '{ print "blk v1 6_final " $$1 " " $$2 }' > $(START_WORK)/base.sha1
	@test "$$(wc -w < $(START_WORK)/base.sha1)" = 5 || { echo "FAIL no digits of base.odb"; exit 1; }
	@cp $(START_WORK)/databases/same.odb $(call start_case_build,same)/6_final.odb
	@cp $(START_WORK)/databases/moved.odb $(call start_case_build,moved)/6_final.odb
	@python3 scripts/check_start.py --hashes $(START_WORK)/base.sha1 --build $(START_WORK)/same/build \
	  blk v1 | grep -q 'file differs; DEF .* equal$$' || { echo "FAIL check_start refused same.odb"; exit 1; }
	@echo "ok   check_start passes same.odb by its DEF (bytes differ by a property)"
	@if python3 scripts/check_start.py --hashes $(START_WORK)/base.sha1 --build $(START_WORK)/moved/build \
	    blk v1 > /dev/null 2>&1; then echo "FAIL check_start accepted moved.odb"; exit 1; fi
	@echo "ok   check_start fails on moved.odb (one cell moved)"

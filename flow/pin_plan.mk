# PIN PLAN
# pin-plan checks the partitions' LEF abstracts against the pin plan (every
# ring and return pin at the y of its partner across the channel, on its
# layer and edge, every bit present) with scripts/pin_plan.py, and writes the
# plan of each partition edge to build/pin_plan/pin_plan.rst. PIN_PLAN_RUN
# names the run that wrote the LEF files in the table's header:
#
#   make pin-plan PIN_PLAN_RUN=r1
#   make pin-plan PIN_PLAN_FE=other/lpm_fe.lef PIN_PLAN_STAGE=other/lpm_stage.lef
#   make pin-plan SPEED_GRADE=g125 PIN_PLAN_RUN=g125   the grade's views, into
#                                                     build/pin_plan-g125
#
# check-pin-plan derives its cases from the same LEF files
# (tests/cases/pin_plan/derive.py): an unchanged copy must pass, and a pin a
# track off, half a track off, a missing pin, a wrong layer, a pin off its
# edge, a cut file, an unknown statement and an empty file must each fail
# with the status and message that the case expects (1 for a violated plan,
# 2 for a check that cannot run).
FLOW_HOME ?= /opt/orfs/flow
# The partitions' views under the top of the grade (TOP_VIEWS, Makefile)
PIN_PLAN_FE ?= $(patsubst $(CURDIR)/%,%,$(TOP_VIEWS))/lpm_fe.lef
PIN_PLAN_STAGE ?= $(patsubst $(CURDIR)/%,%,$(TOP_VIEWS))/lpm_stage.lef
PIN_PLAN_RUN ?=
PIN_PLAN_DIR := build/pin_plan$(call signoff_name,)
pin_plan_comma := ,
PIN_PLAN_TITLE := Pin plan tables$(call grade_part,$(pin_plan_comma) speed grade )
PIN_PLAN_ARGS = --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl --package rtl/lpm_pkg.sv
PIN_PLAN_CASES := control shift_lane_out shift_ret_in half_track missing_ring_out missing_ret_in \
	wrong_layer off_edge truncated unknown_statement empty

.PHONY: pin-plan check-pin-plan
pin-plan:
	@mkdir -p $(PIN_PLAN_DIR)
	python3 scripts/pin_plan.py --fe $(PIN_PLAN_FE) --stage $(PIN_PLAN_STAGE) $(PIN_PLAN_ARGS) \
	  --table $(PIN_PLAN_DIR)/pin_plan.rst $(if $(PIN_PLAN_RUN),--run '$(PIN_PLAN_RUN)') \
	  --title '$(PIN_PLAN_TITLE)'

check-pin-plan:
	@for case in $(PIN_PLAN_CASES); do \
	  dir=$(PIN_PLAN_DIR)/cases/$$case; rm -rf $$dir; \
	  python3 tests/cases/pin_plan/derive.py --case $$case --fe $(PIN_PLAN_FE) \
	    --stage $(PIN_PLAN_STAGE) --out $$dir || { echo "FAIL case $$case could not be derived"; exit 1; }; \
	  python3 scripts/pin_plan.py --fe $$dir/lpm_fe.lef --stage $$dir/lpm_stage.lef $(PIN_PLAN_ARGS) \
	    --table $$dir/pin_plan.rst > $$dir/log 2>&1; status=$$?; \
	  expected=$$(head -n 1 $$dir/expect); \
	  if [ "$$status" != "$$expected" ]; then \
	    echo "FAIL pin_plan gave $$status on $$case, $$expected expected (see $$dir/log)"; exit 1; fi; \
	  tail -n +2 $$dir/expect > $$dir/texts; \
	  if [ ! -s $$dir/texts ]; then echo "FAIL case $$case expects no message"; exit 1; fi; \
	  while IFS= read -r text; do \
	    grep -qF -- "$$text" $$dir/log || { echo "FAIL pin_plan on $$case did not say: $$text"; exit 1; }; \
	  done < $$dir/texts || exit 1; \
	  if [ "$$expected" = 0 ]; then echo "ok   pin_plan passes $$case"; \
	  else echo "ok   pin_plan fails on $$case (status $$status): $$(grep -m1 -F -- "$$(head -n 1 $$dir/texts)" $$dir/log | sed 's/^ *//')"; fi; \
	done

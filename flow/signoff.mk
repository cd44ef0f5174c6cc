# SIGN-OFF
# 'make signoff' builds every level that is not up to date (build-all),
# then runs each level's full sign-off on the databases of VARIANT, then
# the project's own checks on the routed netlists: the chain flush of every
# level and flat timing at both corners in both modes. Every part runs
# before a failure stops the target. Only SIGNOFF PASS at every level is
# signed off. SIGNOFF_ARGS goes to each signoff run (--record, --release).
#
#   make signoff VARIANT=r2 TOP_VARIANT=t9
SIGNOFF_LEVELS := lpm_stage lpm_fe lpm_top
SIGNOFF_ARGS ?=

# TOP_VARIANT names the top's run; the partitions' is VARIANT.
TOP_VARIANT ?= $(VARIANT)

# FULL BUILD
# Both partitions side by side to their GDS (two runs of BACKEND_CORES
# threads), their views one corner a session, then the top on those views
# and the partitions' GDS.
.PHONY: build-all build-partitions build-top
build-partitions:
	$(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) finish-stage finish-fe
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-stage views-fe

build-top:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish-top \
	  VARIANT=$(TOP_VARIANT) PARTITION_VARIANT=$(VARIANT) KEEP_VIEWS=1

build-all: build-partitions
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) build-top

# SIGN-OFF RUNS
# SIGNOFF_JOBS, when given, caps each run's cores.
SIGNOFF_JOBS ?=
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: signoff signoff-lpm_stage signoff-lpm_fe signoff-lpm_top signoff-own
signoff-lpm_stage signoff-lpm_fe: signoff-%:
	signoff run signoff/$*.toml -D variant=$(VARIANT) $(signoff_jobs) $(SIGNOFF_ARGS)

signoff-lpm_top:
	signoff run signoff/lpm_top.toml -D variant=$(TOP_VARIANT) -D partitions=$(VARIANT) \
	  $(signoff_jobs) $(SIGNOFF_ARGS)

signoff-own:
	@status=0; \
	for block in stage fe; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flush-$$block \
	    FLUSH_ODB=6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flush-top \
	  FLUSH_ODB=6_final.odb VARIANT=$(TOP_VARIANT) PARTITION_VARIANT=$(VARIANT) || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-all \
	  FLAT_SOURCE=signoff || status=1; \
	exit $$status

# Once the partitions are built, the top's build (BACKEND_CORES threads)
# runs beside the partitions' sign-off runs (4 cores each), so that 15
# cores are busy; then the top's sign-off and the project's own checks.
# Every part runs before a failure stops the target.
signoff: build-partitions
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 -f $(firstword $(MAKEFILE_LIST)) \
	  build-top signoff-lpm_stage signoff-lpm_fe SIGNOFF_JOBS=4 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-lpm_top || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-own || status=1; \
	exit $$status

# ROUTED LAYOUT PICTURES
# doc/images/BLOCK_route.png from each level's 6_final.odb
route_image = ODB=$(BUILD)/$(1)/results/asap7/$(1)/$(2)/6_final.odb \
	IMAGE=$(CURDIR)/doc/images/$(1)_route.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_image.tcl

.PHONY: images-route
images-route:
	mkdir -p doc/images
	$(call route_image,lpm_stage,$(VARIANT))
	$(call route_image,lpm_fe,$(VARIANT))
	$(call route_image,lpm_top,$(TOP_VARIANT))

# IR DROP MAPS
# doc/images/LEVEL_NET_ir.png from each level's last sign-off run
# (build/signoff/LEVEL/ir/NET.voltage.csv), red at 3% of the 0.7 V supply,
# drawn by scripts/ir_map.py, the partitions' pins at the top as squares;
# its summary lines go to build/signoff/ir_maps.txt
.PHONY: ir-maps
ir-maps:
	mkdir -p doc/images
	@rm -f build/signoff/ir_maps.txt
	@for level in lpm_stage lpm_fe lpm_top; do \
	  zoom=$$([ $$level = lpm_top ] && echo 2 || echo 3); \
	  for net in VDD VSS; do \
	    line=$$(python3 scripts/ir_map.py build/signoff/$$level/ir/$$net.voltage.csv $$net 0.7 \
	      doc/images/$${level}_$${net}_ir.png --zoom $$zoom --block 'u_(fe|stage[0-3])') || exit 1; \
	    echo "$$line" | tee -a build/signoff/ir_maps.txt; \
	  done; \
	done

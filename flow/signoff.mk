# SIGN-OFF
# Each level's full sign-off run on the databases of VARIANT, then the
# project's own checks on the routed netlists: the chain flush of every
# level and flat timing at both corners in both modes. Every part runs
# before a failure stops the target. Only SIGNOFF PASS at every level is
# signed off.
SIGNOFF_LEVELS := lpm_stage lpm_fe lpm_top

# TOP_VARIANT names the top's run; the partitions' is VARIANT.
TOP_VARIANT ?= $(VARIANT)

.PHONY: signoff signoff-lpm_stage signoff-lpm_fe signoff-lpm_top signoff-own
signoff-lpm_stage signoff-lpm_fe: signoff-%:
	signoff run signoff/$*.toml -D variant=$(VARIANT)

signoff-lpm_top:
	signoff run signoff/lpm_top.toml -D variant=$(TOP_VARIANT) -D partitions=$(VARIANT)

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

signoff:
	@status=0; \
	for target in $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-own; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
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

# SIGN-OFF
# Each level's full sign-off run on the databases of VARIANT, then the
# project's own checks on the routed netlists: the chain flush of every
# level and flat timing at both corners in both modes. Every part runs
# before a failure stops the target. Only SIGNOFF PASS at every level is
# signed off.
SIGNOFF_LEVELS := lpm_stage lpm_fe lpm_top

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-own
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -D variant=$(VARIANT)

signoff-own:
	@status=0; \
	for block in stage fe top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flush-$$block \
	    FLUSH_ODB=6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-all \
	  FLAT_SOURCE=signoff || status=1; \
	exit $$status

signoff:
	@status=0; \
	for target in $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-own; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

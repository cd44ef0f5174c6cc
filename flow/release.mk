# RELEASES
# Included from the Makefile before the variants of each level are set.
#
# Release 1.0 (commit ff66d90): the stage and the front end r4 and the top
# t11, each built by the plain flow (make build-all VARIANT=r4
# TOP_VARIANT=t11). Release 1.1: the stage's r4, the front end's r5 and the
# top's t12, the last two from ECO rounds on 1.0's routed databases
# (flow/lib/eco.rules.mk, the change lists in flow/BLOCK/eco.tcl).
#
# Release 1.2 adds the 1.25 GHz grade (SPEED_GRADE=g125) in variants of its
# own at every level. The top's RTL then changed (the AHB slave holds a
# transfer that it takes while its reset releases, and the command queue's
# core side holds the fabric port from its reset until its handshake is
# idle), so each grade's top is laid out again by the plain flow on the
# grade's release partitions: t13 on r4 and r5, g125t on g125 and g125e;
# t14 and g125u are their ECO rounds (flow/lpm_top/eco_t14.tcl,
# eco_g125u.tcl). The slave's ahb_hreadyout then took the port's fabric
# reset as well (high at every edge while hresetn is low): t15 and g125v
# are functional ECO rounds on t14 and g125u that make that change
# (eco_t15.tcl, eco_g125v.tcl), while t13 and g125t stay laid out from the
# RTL before it (flow/lpm_top/config.mk, PLAIN_RTL_COMMITS).
# Releases 1.0 and 1.1 and the grade's earlier top g125e are built from
# their own commits (README, Releases).
RELEASE := 1.2
ifeq ($(SPEED_GRADE),g125)
RELEASE_STAGE := g125
RELEASE_FE := g125e
RELEASE_TOP := g125v
else
RELEASE_STAGE := r4
RELEASE_FE := r5
RELEASE_TOP := t15
endif

# ECO VARIANTS
# LEVEL:VARIANT:BASE, the base being the routed variant that the round
# starts from, which may be an ECO variant itself: its round then runs
# first. A variant listed here is built only by its ECO target. The
# change list of a round is flow/LEVEL/eco_VARIANT.tcl where one exists,
# else flow/LEVEL/eco.tcl for release 1.1's grade and
# flow/LEVEL/eco_GRADE.tcl for another grade. The top's rounds t12 (on t11)
# and g125e (on g125), whose change lists flow/lpm_top/eco.tcl and
# eco_g125.tcl stay in the tree, are no longer built: they name cells of the
# top's earlier netlist (README, Releases, names the commits at which they
# run).
ECO_VARIANTS := lpm_fe:r5:r4 lpm_fe:g125e:g125 lpm_top:t14:t13 lpm_top:g125u:g125t \
	lpm_top:t15:t14 lpm_top:g125v:g125u
# LEVEL:VARIANT of the ECO rounds that change the function: such a round
# synthesises the current RTL into its own results folder, as the netlist
# that sign-off's equivalence compares its layout with, where any other
# round takes its base's.
FUNCTIONAL_ECO := lpm_top:t15 lpm_top:g125v
# $(call eco_base,LEVEL,VARIANT): the base of an ECO variant, empty for a
# variant of the plain flow
eco_base = $(word 3,$(subst :, ,$(filter $(1):$(2):%,$(ECO_VARIANTS))))
# $(call plain_variant,LEVEL,VARIANT): the plain flow's variant under it,
# through every round of a chain
plain_variant = $(if $(call eco_base,$(1),$(2)),$(call plain_variant,$(1),$(call eco_base,$(1),$(2))),$(2))
# $(call is_functional,LEVEL,VARIANT): non-empty for a functional round
is_functional = $(filter $(1):$(2),$(FUNCTIONAL_ECO))

# START DATABASES
# SHA-1 of the databases that an ECO round may start from: before each
# round the rebuilt start is compared with them (make check-start). Release
# 1.1's rounds start from the databases that sign-off judged in release 1.0
# (run closure-2); a grade's from the plain databases of its recorded run.
START_HASHES := $(if $(filter g1125,$(SPEED_GRADE)),flow/release-1.0.sha1,flow/$(SPEED_GRADE)-start.sha1)

# With no variant on the command line, every step takes the grade's release
# variants
ifeq ($(filter command line,$(origin VARIANT) $(origin STAGE_VARIANT) $(origin FE_VARIANT) $(origin TOP_VARIANT)),)
STAGE_VARIANT := $(RELEASE_STAGE)
FE_VARIANT := $(RELEASE_FE)
TOP_VARIANT := $(RELEASE_TOP)
endif

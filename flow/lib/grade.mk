# SPEED GRADES
# SPEED_GRADE selects the core clock in func: g1125 is the specification's
# 1.125 GHz (releases 1.0 and 1.1), g125 is 1.25 GHz (release 1.2). The
# constraints take their period from the same name, so the flow, the
# synthesis clock and the SDC move together. Read by the Makefile and by
# each level's config.mk, from the environment that the Makefile exports.
SPEED_GRADE ?= g1125
GRADES := g1125:888.9 g125:800.0
GRADE_PERIOD_PS := $(word 2,$(subst :, ,$(filter $(SPEED_GRADE):%,$(GRADES))))
ifeq ($(GRADE_PERIOD_PS),)
$(error SPEED_GRADE $(SPEED_GRADE) is none of $(GRADES))
endif
export SPEED_GRADE
# $(call grade_part,SEPARATOR): SEPARATOR and the grade's name for a grade
# other than release 1.1's, nothing for g1125; the names of the other
# grade's folders, files and configurations are made with it
grade_part = $(if $(filter-out g1125,$(SPEED_GRADE)),$(1)$(SPEED_GRADE))
# Pictures of a grade other than release 1.1's go into a folder of its own
IMAGES := doc/images$(call grade_part,/)
# A grade's sign-off configurations and the folders of its runs: release
# 1.1's in signoff/ and build/signoff/LEVEL, another grade's in
# signoff/GRADE and build/signoff/LEVEL-GRADE, so that neither run empties
# the folders that the other's own checks read
SIGNOFF_CONFIGS := signoff$(call grade_part,/)
signoff_name = $(1)$(call grade_part,-)
# The hand-off of a grade other than release 1.1's: its views in
# build/handoff-GRADE, its notes (budget and bus tables) in
# doc/handoff_GRADE.rst and its pin plan tables in build/pin_plan-GRADE
HANDOFF_NOTES := doc/handoff$(call grade_part,_).rst

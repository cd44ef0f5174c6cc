# MUTANT TESTS
# Each patch in tests/mutants puts one deliberate fault into the RTL and
# names, on its 'run:' line, the bench run that must catch it.
# check-mutant-tests copies the RTL, the bench and its data to
# build/mutant_tests, builds the top's bench there as the sign-off's bench
# step builds it (the same Verilator options, the design's file list and the
# macro models of signoff/lpm_top.toml and its parts), and runs it from the copy with the
# seed and clock period that the sign-off adds. It fails unless each named
# run passes on the clean copy and fails on the patched copy. Patched copies
# run with the RTL's assertions off, as the sign-off's mutants do, so that
# the bench's own checks must catch the fault.
MUTANT_DIR := build/mutant_tests
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_DESIGN := designs/lpm_top.json
MUTANT_CONFIG := signoff/lpm_top.toml
MUTANT_JOBS := 4
MUTANT_TIMEOUT := 300
MUTANT_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--cc --main --exe --prefix Vbench -o bench --x-initial unique --x-assign unique \
	--output-groups 4 --output-split-cfuncs 1000

# Macro models of the configuration and the files it includes, then the
# design's files and the bench's, in the design's order
mutant_sources = $(shell python3 -c "import json, os, tomllib; \
	load = lambda p: tomllib.load(open(p, 'rb')) if os.path.exists(p) else {}; \
	c = load('$(MUTANT_CONFIG)'); i = c.get('include', []); i = [i] if isinstance(i, str) else i; \
	parts = [c] + [load(p) for p in i]; d = json.load(open('$(MUTANT_DESIGN)')); \
	print(' '.join([f for p in parts for m in p.get('macro', []) for f in m.get('model', [])] + d['files'] + d['bench']['files']))")
mutant_top = $(shell python3 -c "import json; print(json.load(open('$(MUTANT_DESIGN)'))['bench']['top'])")
mutant_period = $(shell python3 -c "import json; print(json.load(open('$(MUTANT_DESIGN)'))['clocks'][0]['period_ns'])")

# $(call mutant_copy,FOLDER,PATCH): a copy of the sources, patched when PATCH is given, and its bench.
# The generated C++ is compiled by a make of its own, not as a sub-make, so
# that 'make -n' runs nothing.
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)/src/tests && cp -r rtl tb designs $(1)/src/ && cp -r tests/cases $(1)/src/tests/ && \
	$(if $(2),patch -p1 -s -d $(1)/src < $(2) &&) \
	cd $(1)/src && $(MUTANT_VERILATOR) --Mdir $(CURDIR)/$(1)/obj --top-module $(mutant_top) \
	  -I$(CURDIR)/$(1)/src/tb -I$(CURDIR)/$(1)/src/rtl -I$(CURDIR)/$(1)/src $(mutant_sources) > ../build.log 2>&1 && \
	MAKEFLAGS= make -s -C $(CURDIR)/$(1)/obj -f Vbench.mk -j $(MUTANT_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> ../build.log 2>&1
endef

# $(call mutant_run,FOLDER,RUN,EXTRA): the named run from the copy's root into FOLDER/RUN.log
define mutant_run
	cd $(1)/src && timeout $(MUTANT_TIMEOUT) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	  ../obj/bench +verilator+seed+1 +test=$(2) $(3) +period_ns=$(mutant_period) > ../$(2).log 2>&1
endef

# A run passes when it exits 0, its last line before Verilator's report is
# BENCH PASS, and it printed no BENCH FAIL, error or failed assertion.
mutant_passed = rc=$$?; last=$$(grep -v '^- ' $(1) | grep -v '^$$' | grep -v '^SIGNOFF' | tail -1); \
	[ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' \
	-e 'Assertion failed' $(1)

.PHONY: check-mutant-tests
check-mutant-tests:
	@test -n "$(MUTANT_PATCHES)" || { echo "check-mutant-tests: no patch in tests/mutants"; exit 1; }
	@for p in $(MUTANT_PATCHES); do \
	  head -1 $$p | grep -q '^deliberate test bug' || { echo "$$p: first line is not 'deliberate test bug'"; exit 1; }; \
	  grep -q '^run: [a-z_]*$$' $$p || { echo "$$p: no 'run:' line"; exit 1; }; \
	done
	@mkdir -p $(MUTANT_DIR)
	@echo "clean copy: building in $(MUTANT_DIR)/clean"
	@$(call mutant_copy,$(MUTANT_DIR)/clean,) || { echo "clean copy: build failed, see $(MUTANT_DIR)/clean/build.log"; exit 1; }
	@failed=0; \
	for run in $$(sed -n 's/^run: //p' $(MUTANT_PATCHES) | sort -u); do \
	  ( $(call mutant_run,$(MUTANT_DIR)/clean,$$run,) ); $(call mutant_passed,$(MUTANT_DIR)/clean/$$run.log) \
	    && echo "clean copy: run $$run passes" \
	    || { echo "clean copy: run $$run does not pass, see $(MUTANT_DIR)/clean/$$run.log"; failed=1; }; \
	done; \
	for p in $(MUTANT_PATCHES); do \
	  name=$$(basename $$p .patch); run=$$(sed -n 's/^run: //p' $$p); dir=$(MUTANT_DIR)/$$name; \
	  if ! ( $(call mutant_copy,$$dir,$$p) ); then \
	    echo "$$name: patch or build failed, see $$dir/build.log"; failed=1; continue; \
	  fi; \
	  ( $(call mutant_run,$$dir,$$run,+verilator+noassert) ); \
	  if $(call mutant_passed,$$dir/$$run.log); then \
	    echo "$$name: run $$run passes on the patched copy: not caught"; failed=1; \
	  else \
	    errors=$$(grep -c '^ERROR' $$dir/$$run.log); \
	    echo "$$name: run $$run fails on the patched copy ($$errors ERROR lines), first:"; \
	    grep -m1 -e '^ERROR' -e 'BENCH FAIL' $$dir/$$run.log | cut -c1-200 | sed 's/^/    /'; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-mutant-tests: FAIL"; exit 1; fi; \
	echo "check-mutant-tests: PASS, $(words $(MUTANT_PATCHES)) patches caught by their runs"

#!/usr/bin/env bash
set -euo pipefail
export TMPDIR=${TMPDIR:-/tmp}
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one step, logs it under build/ci and counts it
step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 20 "$log" | sed 's/^/   | /'
  fi
}

# step_start NAME COMMAND...: starts a step in the background; step_end NAME counts it
step_start() {
  local name=$1
  shift
  echo "== $name (in the background)"
  (
    rc=0
    "$@" >"build/ci/$name.log" 2>&1 || rc=$?
    echo "$rc" >"build/ci/$name.rc"
  ) &
}

step_end() {
  local name=$1
  while [ ! -f "build/ci/$name.rc" ]; do sleep 5; done
  if [ "$(cat "build/ci/$name.rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED; last lines of build/ci/$name.log:"
    tail -n 20 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# model_tests: pytest, where collecting no test counts as a failure
model_tests() {
  python3 -m pytest -q tests
}

# signoff_sources CONFIG: lock, design and bench of signoff/CONFIG.toml
signoff_sources() {
  signoff run "signoff/$1.toml" --only lock,design,bench --out "build/ci/${1//\//-}" -j 4
}

# signoff_mutants LEVEL...: coverage and mutants of each level's RTL against the top's bench
signoff_mutants() {
  local level
  for level in "$@"; do
    signoff run "signoff/$level.toml" --only coverage,mutants --out "build/ci/$level.mutants" -j 3 || return 1
  done
}

# signoff_early LEVEL DATABASE: the level's constraints on its placed database or netlist
signoff_early() {
  signoff run "signoff/$1.toml" --early "$2" --out "build/ci/$1.early" -j 4
}

results() {
  echo "build/flow/$1/results/asap7/$1/base"
}

# MODEL AND BENCH
# Coverage and mutants of every level run beside the partition flows.
rm -f build/ci/*.rc
step model model_tests
step own-checks-bad-input make check-measure check-scan check-handoff check-gds-via-names check-ir-map check-budget-table check-start-hashes
step xcheck make xcheck
# The top's unit benches: lint, parse and synthesis of its own units, and
# the queue and reset benches in Icarus (tb/unit/top)
step unit-top make -C tb/unit/top all SEED=1
for level in lpm_stage lpm_fe lpm_top; do
  step "sources-$level" signoff_sources "$level"
done
# The 1.25 GHz grade: the same bench at the grade's period
step sources-lpm_top-g125 signoff_sources g125/lpm_top
step_start mutants-lpm_top signoff_mutants lpm_top
step_start mutants-partitions signoff_mutants lpm_stage lpm_fe
# Each deliberate fault of tests/mutants must fail the bench run it names
step_start mutant-tests make check-mutant-tests

# PARTITION FLOWS
# The stage and the front end are placed side by side, four threads each.
# The flush reads each level's own variant, which with no variant on the
# command line is the release's: VARIANT=base names the one placed here.
step place-partitions make -j "${CI_FLOW_JOBS:-2}" place-stage place-fe
step measure-stage make measure-stage
step measure-fe make measure-fe
step flush-stage make flush-stage VARIANT=base
step early-lpm_stage signoff_early lpm_stage "$(results lpm_stage)/3_place.odb"
step early-lpm_fe signoff_early lpm_fe "$(results lpm_fe)/3_place.odb"

# TOP
# The top is synthesised against views of the placed partitions.
step synth-top make views-top synth-top
step pin-plan make pin-plan check-pin-plan
step early-lpm_top signoff_early lpm_top "$(results lpm_top)/1_2_yosys.v"
step_end mutants-lpm_top
step_end mutants-partitions
step_end mutant-tests

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

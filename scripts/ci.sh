#!/usr/bin/env bash
# Landing checks, one step each; a step that can't run fails
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# A signoff verdict other than PASS, PARTIAL or OPEN fails the step
verdict() {
  local out=$1
  shift
  signoff run "$@" -j 8 --out "build/ci/signoff-$out" 2>&1 | tee "build/ci/$out.verdict"
  local code=${PIPESTATUS[0]}
  [ "$code" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "build/ci/$out.verdict"
}

step lock signoff lock
step function-top verdict function-top signoff/cqp_top.toml --only lock,design,bench,coverage,mutants
step function-part verdict function-part signoff/cqp_part.toml --only lock,design
step design-part-g160 verdict design-part-g160 signoff/cqp_part_g160.toml --only lock,design
step design-top-g160 verdict design-top-g160 signoff/cqp_top_g160.toml --only lock,design
step unit-residency make unit-residency
step synth-part make synth-cqp_part
step place-part make place-cqp_part
step floorplan-part make check-floorplan-cqp_part
step floorplan-grid-bad make test-check-floorplan-grid
step census-test make test-census
step equiv-part make equiv-cqp_part EQUIV_NETLIST=build/cqp_part/layout/2_place.v
step equiv-part-bad make test-equiv-cqp_part
step synth-top make synth-cqp_top
step early-part make early-cqp_part
step early-top make early-cqp_top
step equiv-mutants make equiv-mutants
step wrap make wrap
step wrap-probes make wrap-probes
step depths-short make depths-short
step depths-fixed make depths-fixed
step clear-rtl make clear-rtl
step clear-mutants make clear-mutants
step owed-rtl make owed-rtl
step owed-mutants make owed-mutants

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

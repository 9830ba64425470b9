#!/usr/bin/env bash
# Landing checks: function, flow through global placement, equivalence, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 $out/$name.log | sed 's/^/   | /'
  fi
}

# A sign-off run passes on exit 0 with a PARTIAL verdict and nothing failed
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run $config "$@" > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $log && ! grep -q '^FAIL ' $log
}

# Release 1.1's design and the patched copies of releases 1.2 and 1.3
step function signoff_step signoff/rdm.toml $out/function.verdict --only lock,design,bench,coverage,mutants \
  --out $out/signoff-function
step patched-sources make uci-src
step patched-function signoff_step signoff/rdm_uci.toml $out/patched-function.verdict \
  --only lock,design,bench,coverage,mutants --out $out/signoff-patched-function
step id-sources make id-src
step id-function signoff_step signoff/rdm_id.toml $out/id-function.verdict \
  --only lock,design,bench,coverage,mutants --out $out/signoff-id-function
step flow make ci-flow
step equivalence make equiv-layout
step early signoff_step signoff/rdm.toml $out/early.verdict --early build/rdm/flow/3_place.def --out $out/signoff-early

# Release 1.5's power copy: its bench section against the ID copy's (and that
# comparison failing on a changed copy), its synthesized netlist against its
# RTL. Its function runs at revision C's sign-off; C1's step below runs the
# same RTL with the change and the same bench with its runs.
step power-sources make power-src
step power-bench-section make check-power-bench test-power-bench
step power-equivalence make equiv-power

# Release 1.6's C1 copy: its design description against the power copy's (and
# that comparison failing on changed copies) and the DONE_LOST run of the
# bench, which sign-off's twelve runs leave to the ahb run. Its function
# gave way to revision D's copy, which is C1's with the mends: make signoff
# holds C1's final layout to its hash.
step revc1-sources make revc1-src
step revc1-description make check-revc1-description test-revc1-description
step revc1-done-lost make revc1-bench-done-lost

# Revision D's copy: its design description against C1's (and that
# comparison failing on changed copies) and its function
step revd-sources make revd-src
step revd-description make check-revd-description test-revd-description
step revd-function signoff_step signoff/rdm_revd.toml $out/revd-function.verdict \
  --only lock,design,bench,coverage,mutants --out $out/signoff-revd-function

# Revision D through global placement, from its copy's netlist, and the
# placed netlist proved equal to the copy's RTL (and that proof failing on
# broken copies of the placed netlist). Revision C's placement step gave way
# to it within CI's time: make signoff holds revision C's final layout to its
# hash.
step revd-flow make revd-ci-flow
step revd-equivalence make equiv-revd-placed test-equiv-revd-layout
step revd-early signoff_step signoff/rdm_revd.toml $out/revd-early.verdict --early build/revd/flow/3_place.def \
  --out $out/signoff-revd-early

# Revision D's 122.88 MHz grade: its design description against revision D's
# (and that comparison failing on changed copies), and the bench's runs at
# 8.138 ns against fab_clk's 10 ns. Its coverage, mutants and gate-level runs
# are left to make signoff, within CI's time.
step revd-fast-description make check-revd-fast-description test-revd-fast-description
step revd-fast-bench signoff_step signoff/rdm_revd_fast.toml $out/revd-fast-bench.verdict \
  --only lock,design,bench --out $out/signoff-revd-fast-bench

echo
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

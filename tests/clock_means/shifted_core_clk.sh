#!/bin/sh
# The mean clock arrival check must pass a revision's functional models
# against themselves, and reject a copy in which the slow model's core_clk
# figure is 0.060 ns later and one in which its fab_clk figure is missing.
# Argument: folder with the models rdm_slow.lib, rdm_typ.lib and rdm_fast.lib.
set -u
models=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Models against themselves
if ! python3 scripts/check_clock_means.py "$models" "$models" > "$work/same.log" 2>&1; then
  cat "$work/same.log"
  echo "FAIL: the models do not pass against themselves, so the test proves nothing"
  exit 1
fi

# Copies with the slow model's comment changed
mkdir "$work/shifted" "$work/unreadable"
for corner in typ fast; do
  cp "$models/rdm_$corner.lib" "$work/shifted/"
  cp "$models/rdm_$corner.lib" "$work/unreadable/"
done
python3 - "$models/rdm_slow.lib" "$work" <<'PYTHON' || exit 1
import re, sys
model, work = sys.argv[1:]
text = open(model).read()
found = re.search(r'(comment : "functional mode, [^"]*core_clk )(\d+\.\d+)( ns, fab_clk \d+\.\d+ ns)";', text)
if not found:
    sys.exit(f"FAIL: no functional comment with core_clk and fab_clk in {model}")
later = f"{float(found.group(2)) + 0.060:.3f}"
open(f"{work}/shifted/rdm_slow.lib", "w").write(text.replace(found.group(0), f'{found.group(1)}{later}{found.group(3)}";', 1))
open(f"{work}/unreadable/rdm_slow.lib", "w").write(text.replace(found.group(0), f'{found.group(1)}{found.group(2)} ns";', 1))
open(f"{work}/expected.txt", "w").write(f"FAIL slow core_clk: shifted {later} ns, reference {found.group(2)} ns, difference +0.060 ns\n")
print(f"slow core_clk moved from {found.group(2)} to {later} ns")
PYTHON
mkdir "$work/reference"
for corner in slow typ fast; do
  ln -s "$(realpath "$models/rdm_$corner.lib")" "$work/reference/"
done

# Each copy must fail, and for its own reason alone
expect_failure() {
  label=$1
  message=$2
  python3 scripts/check_clock_means.py "$work/$label" "$work/reference" > "$work/$label.log" 2>&1
  result=$?
  cat "$work/$label.log"
  if [ $result -ne 1 ]; then
    echo "FAIL: the check gave exit $result on the $label models, not 1"
    status=1
  fi
  if ! grep -qF "$message" "$work/$label.log" || [ "$(grep -c '^FAIL ' "$work/$label.log")" -ne 1 ]; then
    echo "FAIL: the check did not report '$message' as its only failure"
    status=1
  fi
}
expect_failure shifted "$(cat "$work/expected.txt")"
expect_failure unreadable "no figure for fab_clk"

[ $status -eq 0 ] && echo "PASS: the models pass against themselves, and the shifted and unreadable copies were rejected"
exit $status

#!/bin/sh
# The floorplan check must pass a spare flop threaded into a chain ahead of a
# fabric register when the used list names it, and reject it when the list
# does not, when it is listed with its scan enable left on its tie, and when
# a listed one is still on its ties. Arguments: final DEF, then the check's
# own, with the layout's used list as --used-spare-flops FILE if it has one.
set -u
def=$1
shift
used=
for argument in "$@"; do
  [ "${previous:-}" = --used-spare-flops ] && used=$argument
  previous=$argument
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

options=$(printf '%s\n' "$@" | awk 'skip { skip = 0; next } $0 == "--used-spare-flops" { skip = 1; next } { print }')

# run_check LABEL DEF LIST: the check's arguments with the list replaced by LIST
run_check() {
  label=$1
  layout=$2
  list=$3
  set -- $options
  python3 scripts/check_floorplan.py --def "$layout" "$@" --used-spare-flops "$list" > "$work/$label.log" 2>&1
}

if [ -n "$used" ]; then
  cp "$used" "$work/used.txt" || exit 1
else
  : > "$work/used.txt"
fi

# The first unlisted spare flop ahead of a fabric register, and the same with SCE tied
register='^u_ahb_regs\..*\$_DFF_PP0_$'
threaded=$(python3 tests/scan/thread_spare_flop.py "$def" "$work/threaded.def" --skip "$work/used.txt" \
  --before "$register") || { echo "FAIL: could not thread a spare flop into $def"; exit 1; }
python3 tests/scan/thread_spare_flop.py "$def" "$work/no_scan_enable.def" --skip "$work/used.txt" \
  --before "$register" --tied SCE > /dev/null || exit 1
spare=${threaded%% *}
{ cat "$work/used.txt"; printf '\n%s\n' "$spare"; } > "$work/listed.txt"
echo "$spare threaded ahead of ${threaded#* }"

run_check listed "$work/threaded.def" "$work/listed.txt"
result=$?
echo "listed:"
grep -E '^(chain 7|[0-9]+ of|FAIL)' "$work/listed.log"
if [ $result -ne 0 ] || ! grep -q "^[0-9]* of [0-9]* used spare flops on the chains (.*$spare" "$work/listed.log"; then
  echo "FAIL: the check did not pass the listed spare flop on its chain"
  status=1
fi

# expect_failure LABEL DEF LIST MESSAGE
expect_failure() {
  label=$1
  message=$4
  run_check "$label" "$2" "$3"
  result=$?
  echo "$label:"
  grep -E '^FAIL' "$work/$label.log"
  if [ $result -eq 0 ] || ! grep -qF -- "FAIL $message" "$work/$label.log"; then
    echo "FAIL: the check did not reject the $label layout with '$message'"
    status=1
  fi
}

expect_failure unlisted "$work/threaded.def" "$work/used.txt" "spare flop $spare is on a chain"
expect_failure no_scan_enable "$work/no_scan_enable.def" "$work/listed.txt" "used spare flop $spare has SCE on a tie cell"
expect_failure on_ties "$def" "$work/listed.txt" "used spare flop $spare is on no chain"

[ $status -eq 0 ] && echo "PASS: the listed spare flop passed on its chain, the unlisted, half-connected and unconnected ones were rejected"
exit $status

#!/bin/sh
# The spare check must count a spare flop threaded into a chain as used and
# pass it when the used list names it, and reject it when the list does not,
# and a listed one still on its region's ties. Arguments: the check's own
# options (--anchors FILE, --near-design, --used-spare-flops FILE), final
# DEF, plan, then the LEF files.
set -u
options=""
used=""
while [ $# -gt 0 ]; do
  case $1 in
    --anchors) options="$options --anchors $2"; shift 2 ;;
    --near-design) options="$options --near-design"; shift ;;
    --used-spare-flops) used=$2; shift 2 ;;
    *) break ;;
  esac
done
def=$1
plan=$2
shift 2
lef="$*"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

if [ -n "$used" ]; then
  cp "$used" "$work/used.txt" || exit 1
else
  : > "$work/used.txt"
fi
threaded=$(python3 tests/scan/thread_spare_flop.py "$def" "$work/threaded.def" --skip "$work/used.txt" \
  --before '^u_ahb_regs\..*\$_DFF_PP0_$') || { echo "FAIL: could not thread a spare flop into $def"; exit 1; }
spare=${threaded%% *}
{ cat "$work/used.txt"; printf '\n%s\n' "$spare"; } > "$work/listed.txt"
echo "$spare threaded ahead of ${threaded#* }"

# run_check LABEL DEF LIST
run_check() {
  python3 scripts/spare_cells.py --plan "$plan" --def "$2" --lef $lef $options --used-spare-flops "$3" \
    > "$work/$1.log" 2>&1
}

run_check listed "$work/threaded.def" "$work/listed.txt"
result=$?
echo "listed:"
grep -E '^(spare flops used|FAIL|pass)' "$work/listed.log"
if [ $result -ne 0 ] || ! grep -q "^spare flops used: .*$spare (" "$work/listed.log"; then
  echo "FAIL: the check did not pass and report the listed spare flop as used"
  status=1
fi

# expect_failure LABEL DEF LIST MESSAGE
expect_failure() {
  run_check "$1" "$2" "$3"
  result=$?
  echo "$1:"
  grep -E '^(spare flops used|FAIL)' "$work/$1.log"
  if [ $result -eq 0 ] || ! grep -qF -- "FAIL $4" "$work/$1.log"; then
    echo "FAIL: the check did not reject the $1 layout with '$4'"
    status=1
  fi
}

expect_failure unlisted "$work/threaded.def" "$work/used.txt" "spare flop $spare is connected and not listed as used"
expect_failure on_ties "$def" "$work/listed.txt" "used spare flop $spare is on its region's ties alone"

[ $status -eq 0 ] && echo "PASS: the listed spare flop was counted as used, the unlisted and unconnected ones were rejected"
exit $status

#!/bin/sh
# The floorplan check must reject a layout in which the first spare flop
# that the used list (--used-spare-flops) does not name has its clock off its
# tie net, and one in which that spare has been stitched into a chain ahead
# of a register. Arguments: final DEF, then the check's own.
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

spare=$(awk -v used="${used:-/dev/null}" '
  BEGIN { while ((getline line < used) > 0) { sub(/#.*/, "", line); if (split(line, words) == 1) listed[words[1]] = 1 } }
  $1 == "-" && $2 ~ /^spare_.*_sdfrbp/ && !($2 in listed) { print $2; exit }' "$def")
register=$(awk '/^NETS / { nets = 1 }
  nets && $1 == "-" && match($0, /\( [^ ]+ SCD \)/) {
    name = substr($0, RSTART + 2, RLENGTH - 8)
    if (name !~ /^spare_/) { print name; exit }
  }' "$def")
if [ -z "$spare" ] || [ -z "$register" ]; then
  echo "FAIL: no spare flop or no stitched register in $def"
  exit 1
fi

expect_failure() {
  label=$1
  message=$2
  shift 2
  python3 scripts/check_floorplan.py --def "$work/$label.def" "$@" > "$work/$label.log" 2>&1
  result=$?
  grep -E '^(FAIL|[0-9]+ of)' "$work/$label.log"
  if [ $result -eq 0 ] || ! grep -qF -- "FAIL $message" "$work/$label.log"; then
    echo "FAIL: the check did not reject the $label layout with '$message'"
    status=1
  fi
}

# The spare's clock off its tie net
PIN="( $spare CLK ) " awk '
  !done && (at = index($0, ENVIRON["PIN"])) {
    $0 = substr($0, 1, at - 1) substr($0, at + length(ENVIRON["PIN"]))
    done = 1
  }
  { print }
' "$def" > "$work/untied.def"
expect_failure untied "spare flop $spare has CLK on no tie cell" "$@"

# The spare between a register and the flop that fed its scan input
SPARE=$spare REGISTER=$register awk '
  BEGIN {
    tied = "( " ENVIRON["SPARE"] " SCD ) "
    stitched = "( " ENVIRON["REGISTER"] " SCD )"
  }
  /^NETS / { $2 += 1 }
  /^END NETS/ { print "    - spare_test_chain ( " ENVIRON["SPARE"] " Q ) " stitched " ;" }
  (at = index($0, tied)) { $0 = substr($0, 1, at - 1) substr($0, at + length(tied)) }
  !done && (at = index($0, stitched)) {
    $0 = substr($0, 1, at - 1) "( " ENVIRON["SPARE"] " SCD )" substr($0, at + length(stitched))
    done = 1
  }
  { print }
' "$def" > "$work/chained.def"
expect_failure chained "spare flop $spare is on a chain" "$@"

[ $status -eq 0 ] && echo "PASS: the untied spare flop and the stitched one were rejected"
exit $status

#!/bin/sh
# The spare check must reject a layout whose first general region has lost
# its only mux2 and one of its nand2s, one whose second general region has
# moved 300 um east of its anchor, and one with a spare placement it cannot
# read. Arguments: final DEF, plan, then the LEF files.
set -u
def=$1
plan=$2
shift 2
lef="$*"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Prefix and the first two general regions of the plan
read prefix first second <<EOF
$(python3 -c 'import json, sys
plan = json.load(open(sys.argv[1]))
print(plan["prefix"], *[region["name"] for region in plan["regions"] if region["kinds"] == "general"][:2])' "$plan")
EOF

expect_failure() {
  label=$1
  shift
  python3 scripts/spare_cells.py --plan "$plan" --def "$work/$label.def" --lef $lef > "$work/$label.log" 2>&1
  result=$?
  grep '^FAIL' "$work/$label.log"
  if [ $result -eq 0 ]; then
    echo "FAIL: the check passed the $label layout"
    status=1
  fi
  for message in "$@"; do
    if ! grep -qF -- "$message" "$work/$label.log"; then
      echo "FAIL: the check did not report '$message'"
      status=1
    fi
  done
}

# Two spares of the first region taken out, and the component count with them
awk -v gone="${prefix}_${first}_mux2_1_0 ${prefix}_${first}_nand2_1_1" '
  BEGIN { split(gone, names, " "); for (i in names) drop[names[i]] = 1 }
  /^COMPONENTS / { $2 -= 2 }
  $1 == "-" && ($2 in drop) { removed++; next }
  { print }
  END { if (removed != 2) exit 1 }
' "$def" > "$work/missing.def" || { echo "FAIL: no spares of region $first in $def"; exit 1; }
expect_failure missing "region $first lacks sg13g2_mux2_1" \
  "region $first holds 1 of 2 sg13g2_nand2_1, missing ${prefix}_${first}_nand2_1_1"

# The second region's cells 300 um to the east
awk -v cluster="${prefix}_${second}_" '
  $1 == "-" && index($2, cluster) == 1 && / (PLACED|FIXED) \( / {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 300000; break }
    $0 = "    " $0
    moved++
  }
  { print }
  END { if (moved == 0) exit 1 }
' "$def" > "$work/moved.def" || { echo "FAIL: no spares of region $second in $def"; exit 1; }
expect_failure moved "region $second: a spare lies" "um from its anchor"

# One spare's y coordinate garbled
awk -v cluster="${prefix}_${first}_" '
  $1 == "-" && index($2, cluster) == 1 && / (PLACED|FIXED) \( / && !done {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 2) = $(i + 2) "x"; break }
    $0 = "    " $0
    done = 1
  }
  { print }
' "$def" > "$work/unreadable.def"
expect_failure unreadable "cannot read the placement of ${prefix}_${first}_"

[ $status -eq 0 ] && echo "PASS: the missing spares, the moved cluster and the unreadable placement were rejected"
exit $status

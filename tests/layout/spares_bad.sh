#!/bin/sh
# The spare check must reject a layout whose first general region has lost
# its only mux2 and one of its nand2s, one whose second general region has
# moved 300 um east of its anchor, and one with a spare placement it cannot
# read. With --near-design it must also reject a layout whose cells round the
# first general region's anchor have gone. Arguments: the check's own
# options (--anchors FILE, --near-design, --split REGION, --reach REGION UM),
# final DEF, plan, then the LEF files.
set -u
options=""
anchors=""
near_design=0
while [ $# -gt 0 ]; do
  case $1 in
    --anchors) options="$options --anchors $2"; anchors=$2; shift 2 ;;
    --near-design) options="$options --near-design"; near_design=1; shift ;;
    --split) options="$options --split $2"; shift 2 ;;
    --reach) options="$options --reach $2 $3"; shift 3 ;;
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

# Prefix, the first two general regions and the first one's anchor, from
# the plan or from the anchors of its register clusters
read prefix first second x y <<EOF
$(python3 -c 'import json, sys
plan = json.load(open(sys.argv[1]))
regions = [(region["name"], *region["at_um"]) for region in plan["regions"]
           if region["kinds"] == "general" and "at_um" in region]
if sys.argv[2] and plan.get("register_clusters", {}).get("kinds") == "general":
    regions += [(words[0], float(words[1]), float(words[2])) for words in map(str.split, open(sys.argv[2])) if words]
print(plan["prefix"], regions[0][0], regions[1][0], *regions[0][1:])' "$plan" "$anchors")
EOF
if [ -z "$second" ]; then
  echo "FAIL: fewer than two general regions in $plan ${anchors:+and $anchors}"
  exit 1
fi

expect_failure() {
  label=$1
  shift
  python3 scripts/spare_cells.py --plan "$plan" --def "$work/$label.def" --lef $lef $options > "$work/$label.log" 2>&1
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

# Every design cell within 80 um of the first region's anchor taken out,
# fill and spares kept
if [ $near_design -eq 1 ]; then
  awk -v x="$x" -v y="$y" -v prefix="${prefix}_" '
    FNR == 1 { pass++ }
    /^UNITS DISTANCE MICRONS/ { dbu = $4 }
    /^COMPONENTS / { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && index($2, prefix) != 1 && $3 !~ /^sg13g2_(fill|decap)/ && / (PLACED|FIXED) \( / {
      for (i = 1; i <= NF; i++) if ($i == "(") break
      if ((($(i + 1) / dbu - x) ^ 2 <= 6400) && (($(i + 2) / dbu - y) ^ 2 <= 6400)) {
        if (pass == 1) removed++
        next
      }
    }
    pass == 1 { next }
    /^COMPONENTS / { $2 -= removed }
    { print }
    END { if (removed == 0) exit 1 }
  ' "$def" "$def" > "$work/deserted.def" || { echo "FAIL: no design cells round the anchor of $first in $def"; exit 1; }
  expect_failure deserted "region $first: no design cell within"
  [ $status -eq 0 ] && echo "PASS: the cluster without design cells round it was rejected"
fi

[ $status -eq 0 ] && echo "PASS: the missing spares, the moved cluster and the unreadable placement were rejected"
exit $status

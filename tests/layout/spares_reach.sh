#!/bin/sh
# The spare check's reach must reject a layout in which one register of the
# region's anchor pattern has moved 200 um east, and the region's kinds must
# be short when one of its spares is taken out, from its second half where it
# is split. Arguments: the check's own options (--anchors FILE, --near-design,
# --split REGION, --reach REGION UM), final DEF, plan, then the LEF files.
set -u
options=""
region=""
while [ $# -gt 0 ]; do
  case $1 in
    --anchors) options="$options --anchors $2"; shift 2 ;;
    --near-design) options="$options --near-design"; shift ;;
    --split) options="$options --split $2"; shift 2 ;;
    --reach) options="$options --reach $2 $3"; region=$2; shift 3 ;;
    *) break ;;
  esac
done
def=$1
plan=$2
shift 2
lef="$*"
if [ -z "$region" ]; then
  echo "FAIL: no --reach REGION UM among the options, so there is nothing to test"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Copies with one register moved and one spare taken out; the messages that
# each must give go to expected_moved.txt and expected_missing.txt
python3 - "$def" "$plan" "$region" "$work" <<'EOF' || exit 1
import fnmatch, json, re, sys
def_path, plan_path, name, work = sys.argv[1:]
plan = json.load(open(plan_path))
region = next((region for region in plan["regions"] if region["name"] == name and "anchor" in region), None)
if region is None:
    sys.exit(f"FAIL: no region {name} with an anchor pattern in {plan_path}")
kinds = plan["kinds"][region["kinds"]]
master = next((master for master, count in kinds.items() if count >= 2 and "antenna" not in master), None)
if master is None:
    sys.exit(f"FAIL: region {name} plans no kind twice")
short = master[len("sg13g2_"):]
lines = open(def_path).read().split("\n")
dbu = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
statement = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")

# The first register of the anchor pattern, 200 um east
moved = None
for index, line in enumerate(lines):
    found = statement.match(line)
    if found and found.group(3).startswith("sg13g2_sdfrbp") \
            and fnmatch.fnmatchcase(found.group(2).replace("\\", ""), region["anchor"]):
        lines_moved = list(lines)
        lines_moved[index] = found.group(1) + str(int(found.group(4)) + 200 * dbu) + found.group(5)
        moved = found.group(2).replace("\\", "")
        break
if moved is None:
    sys.exit(f"FAIL: no register of {region['anchor']} placed in {def_path}")
open(f"{work}/moved.def", "w").write("\n".join(lines_moved))
open(f"{work}/expected_moved.txt", "w").write(f"FAIL register {moved} is \n")

# The last spare of that kind in the second half, or in the whole region
prefix = plan["prefix"]
names = [found.group(2) for found in map(statement.match, lines) if found]
gone = None
for cluster in (f"{name}_b", name):
    cells = sorted((int(text.rsplit("_", 1)[1]), text) for text in names
                   if re.fullmatch(rf"{re.escape(prefix)}_{re.escape(cluster)}_{re.escape(short)}_\d+", text))
    if cells:
        gone = cells[-1][1]
        break
if gone is None:
    sys.exit(f"FAIL: no {master} of region {name} in {def_path}")
kept = []
for line in lines:
    words = line.split()
    if words[:2] == ["-", gone]:
        continue
    if words[:1] == ["COMPONENTS"]:
        line = f"COMPONENTS {int(words[1]) - 1} ;"
    kept.append(line)
open(f"{work}/missing.def", "w").write("\n".join(kept))
open(f"{work}/expected_missing.txt", "w").write(f"FAIL region {name} holds {kinds[master] - 1} of {kinds[master]} {master}\n")
print(f"moved {moved} 200 um east, took out {gone}")
EOF

expect_failure() {
  label=$1
  python3 scripts/spare_cells.py --plan "$plan" --def "$work/$label.def" --lef $lef $options > "$work/$label.log" 2>&1
  result=$?
  grep '^FAIL' "$work/$label.log"
  if [ $result -eq 0 ]; then
    echo "FAIL: the check passed the $label layout"
    status=1
  fi
  message=$(cat "$work/expected_$label.txt")
  if ! grep -qF "$message" "$work/$label.log"; then
    echo "FAIL: the check did not report '$message'"
    status=1
  fi
}

expect_failure moved
grep -A 2 "^reach of $region" "$work/moved.log"
expect_failure missing

[ $status -eq 0 ] && echo "PASS: the moved register and the missing spare were rejected"
exit $status

#!/bin/sh
# The density measurement must stop on a GDS cut off in the middle and on one
# whose TopMetal2 has been taken out.
set -u
gds=$1
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# expect NAME TEXT GDS: the script fails on GDS and says TEXT
expect() {
  $python scripts/metal_density.py "$3" > "$work/$1.log" 2>&1
  result=$?
  grep '^FAIL' "$work/$1.log"
  if [ $result -eq 0 ] || ! grep -qF -- "$2" "$work/$1.log"; then
    tail -3 "$work/$1.log"
    echo "FAIL: the $1 GDS was not rejected with '$2'"
    status=1
  fi
}

# The first megabyte of the layout
head -c 1000000 "$gds" > "$work/truncated.gds"
expect truncated "cannot read $work/truncated.gds" "$work/truncated.gds"

# The whole layout without TopMetal2's drawn shapes
$python - "$gds" "$work/no_tm2.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.delete_layer(layout.find_layer(134, 0))
layout.write(sys.argv[2])
PYTHON
expect no_tm2 "has no shapes on TopMetal2 (134/0)" "$work/no_tm2.gds"

[ $status -eq 0 ] && echo "PASS: the truncated GDS and the GDS without TopMetal2 were rejected"
exit $status

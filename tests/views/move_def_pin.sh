#!/bin/sh
# Copy of a DEF with one pin placed 20 um inside the die
set -eu
awk -v pin="$2" '
  $1 == "-" && $2 == pin { inside = 1 }
  inside && /\+ PLACED \(/ && !moved {
    split($0, fields, /[()]/)
    split(fields[2], xy, " ")
    sub(/\( [0-9-]+ [0-9-]+ \)/, "( " xy[1] " " xy[2] + 20000 " )")
    moved = 1
  }
  /;$/ { inside = 0 }
  { print }
  END { if (!moved) exit 1 }
' "$1" > "$3"

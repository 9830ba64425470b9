#!/bin/sh
# The layout hash check must reject a final DEF that differs from its
# recorded hash by one line: a tree of links to the built DEFs, with one of
# them replaced by a copy whose first component has moved by one site.
set -u
changed=$1
shift
work=build/chain_test
rm -rf "$work"
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

for list in "$@"; do
  while read -r hash path; do
    test -f "$path" || { echo "FAIL: no $path to check"; exit 1; }
    mkdir -p "$work/$(dirname "$path")"
    ln -s "$(pwd)/$path" "$work/$path"
  done < "$list"
  cp "$list" "$work/$(basename "$list")"
done

rm "$work/$changed"
awk '!moved && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
       match($0, /PLACED \( [0-9]+ /)
       x = substr($0, RSTART + 9, RLENGTH - 10)
       sub(/PLACED \( [0-9]+ /, "PLACED ( " (x + 480) " ")
       moved = 1
     }
     { print }' "$changed" > "$work/$changed"
if cmp -s "$changed" "$work/$changed"; then
  echo "FAIL: no placed component to move in $changed"
  exit 1
fi

status=0
for list in "$@"; do
  (cd "$work" && sha256sum -c "$(basename "$list")") || status=1
done
if [ $status -eq 0 ]; then
  echo "FAIL: the hash check passed a changed $changed"
  exit 1
fi
echo "the hash check rejected a changed $changed, as it should"

#!/bin/sh
# Writes eco/final.patch from FINAL_TREE, a copy of rtl, model and tb with the patch applied and then edited.
set -e
final=${1:?usage: tools/write_final_patch.sh FINAL_TREE}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/a" "$work/b"
for folder in rtl model tb; do
  cp -r "$root/$folder" "$work/a/"
  cp -r "$final/$folder" "$work/b/"
done

# Dates in the file headers would change the patch at every run.
echo "The final revision's RTL, models and benches against the base's, written by tools/write_final_patch.sh." \
  > "$work/final.patch"
(cd "$work" && diff -ruN a b || [ $? -eq 1 ]) | sed -E 's/^(---|\+\+\+) ([^	]+)	.*/\1 \2/' >> "$work/final.patch"
grep -q '^diff ' "$work/final.patch" || { echo "no difference between the base and $final" >&2; exit 1; }
cp "$work/final.patch" "$root/eco/final.patch"

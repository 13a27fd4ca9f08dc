#!/usr/bin/env bash
# Test-case patch from the patched generator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the model and cases twice, and patch the model of the second copy
for side in a b; do
  mkdir -p "$work/$side"
  cp -r "$root/model" "$root/tests" "$work/$side/"
done
patch -p1 -d "$work/b" --no-backup-if-mismatch --fuzz=0 --batch -r - < "$root/eco/model.patch"

# Regenerate both, so that the base files are shown to be reproduced exactly
for side in a b; do
  echo "cases: generating $side"
  (cd "$work/$side" && python3 model/gen_cases.py > generate.log)
done
if ! diff -r "$root/tests/cases" "$work/a/tests/cases" > /dev/null; then
  echo "cases: the base generator does not reproduce tests/cases"
  exit 1
fi

# Write the data files' differences; the format note comes with the model patch
# without time stamps, so that the patch is the same on every run
(cd "$work" && diff -ruN -x README.rst a/tests/cases b/tests/cases || true) \
  | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' > "$root/eco/cases.patch"
echo "cases: wrote eco/cases.patch ($(grep -c '^+++' "$root/eco/cases.patch") files)"

#!/usr/bin/env bash
# Patched copy of the design
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh OUTDIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1

# Apply in this order, since the test cases and the bench follow the model
patches="rtl model cases tb"

# Refuse a patch that the order leaves out
for file in "$root"/eco/*.patch; do
  name=$(basename "$file" .patch)
  if ! grep -qw "$name" <<< "$patches"; then
    echo "apply: eco/$name.patch is not in the patch order"
    exit 1
  fi
done

# Copy the frozen sources
mkdir -p "$out"
rm -rf "$out/rtl" "$out/model" "$out/tb" "$out/tests" "$out/design.json"
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$root/design.json" "$out/"
find "$out/model" -name __pycache__ -prune -exec rm -rf {} +

# Apply every patch with no fuzz, and stop on any reject or fuzz
for name in $patches; do
  file="$root/eco/$name.patch"
  echo "apply: $name.patch"
  if ! log=$(patch -p1 -d "$out" --no-backup-if-mismatch --fuzz=0 --batch -r - < "$file" 2>&1); then
    echo "$log"
    echo "apply: $name.patch FAILED"
    exit 1
  fi
  if grep -qiE "fuzz|reject|FAILED" <<< "$log"; then
    echo "$log"
    echo "apply: $name.patch did not apply cleanly"
    exit 1
  fi
done
echo "apply: patched copy in $out"

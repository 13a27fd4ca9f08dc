#!/usr/bin/env bash
# Patched copy of the design
set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: eco/apply.sh FOLDER" >&2
  exit 2
fi
root="$(cd "$(dirname "$0")/.." && pwd)"
target="$1"

# Copy the frozen sources
rm -rf "$target"
mkdir -p "$target"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$root/design.json" "$target/"

# Apply each patch in name order, refusing fuzz and rejects
for patch_file in "$root"/eco/*.patch; do
  echo "apply: $(basename "$patch_file")"
  patch -p1 -d "$target" --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$patch_file"
done
echo "apply: patched copy in $target"

#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: eco/apply.sh REVISION OUTDIR" >&2
  exit 2
fi

revision=$1
out=$2
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
patch_file=$root/eco/$revision.patch
items=(rtl tb model tests constraints signoff doc design.json Makefile flow scripts)

if [ ! -f "$patch_file" ]; then
  echo "apply: FAIL, no patch eco/$revision.patch" >&2
  exit 1
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ "$out" = "$root" ]; then
  echo "apply: FAIL, $out is the base checkout itself" >&2
  exit 1
fi

# fresh copy of the base
for item in "${items[@]}"; do
  rm -rf "${out:?}/$item"
  cp -a "$root/$item" "$out/$item"
done

# The patch must apply exactly as written. A trial run comes first, so that a patch that
# does not fit leaves the copy as the base and not half changed.
if ! patch -p1 --dry-run --batch --forward --fuzz=0 -d "$out" -i "$patch_file"; then
  echo "apply: FAIL, eco/$revision.patch does not apply to the base" >&2
  exit 1
fi
if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out" -i "$patch_file"; then
  echo "apply: FAIL, eco/$revision.patch stopped part way in $out" >&2
  exit 1
fi

echo "apply: $revision applied in $out"

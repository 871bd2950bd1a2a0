#!/usr/bin/env bash
set -euo pipefail

variant=$1
dest=$2
root=$(cd "$(dirname "$0")/.." && pwd)
patches=$(ls "$root"/eco/"$variant"/*.patch 2>/dev/null || true)
if [ -z "$patches" ]; then
  echo "variant.sh: no patches in eco/$variant" >&2
  exit 1
fi

# The patches are applied to a staged copy, so that DEST may be the repository itself.
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
cp -r "$root/rtl" "$stage/rtl"

# A patch that needs fuzz or an offset no longer matches the base, so it fails here.
for patch_file in $patches; do
  log=$(cd "$stage" && patch -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch < "$patch_file") || {
    echo "$log" >&2
    echo "variant.sh: $(basename "$patch_file") does not apply" >&2
    exit 1
  }
  if echo "$log" | grep -qiE 'fuzz|offset|reject|hunk .* failed'; then
    echo "$log" >&2
    echo "variant.sh: $(basename "$patch_file") does not apply exactly" >&2
    exit 1
  fi
  echo "$(basename "$patch_file"): applied"
done

mkdir -p "$dest"
rm -rf "$dest/rtl"
cp -r "$stage/rtl" "$dest/rtl"

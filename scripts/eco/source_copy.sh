#!/usr/bin/env bash
# Release 1.2 sources: a copy of the released sources with the engineering change's patches applied
set -euo pipefail
cd "$(dirname "$0")/../.."
dest=${1:-build/nara_occ_eco/src}

# Copy the released files, beside the copy in use, which other runs may be reading
work="$dest.new"
rm -rf "$work"
mkdir -p "$work/tests"
cp -r rtl sim tb model "$work/"
cp -r tests/cases "$work/tests/"

# Apply the patches in order, without fuzz, so that a patch made for other sources fails
for patch_file in eco/rtl.patch eco/model.patch eco/tb.patch; do
  if [ ! -f "$patch_file" ]; then
    echo "source_copy: $patch_file is missing"
    exit 1
  fi
  echo "source_copy: applying $patch_file"
  patch -p1 -d "$work" -F0 --batch --forward --no-backup-if-mismatch --quiet <"$patch_file"
done

# Keep the copy in use where nothing has changed
if [ -d "$dest" ] && diff -r -q "$dest" "$work" >/dev/null; then
  rm -rf "$work"
  echo "source_copy: release 1.2 sources in $dest unchanged"
else
  rm -rf "$dest"
  mv "$work" "$dest"
  echo "source_copy: release 1.2 sources in $dest"
fi

#!/usr/bin/env bash
# Release 1.2 sources: a copy of the released sources with the engineering change's patches applied
set -euo pipefail
cd "$(dirname "$0")/../.."
dest=${1:-build/nara_occ_eco/src}

# Copy the released files
rm -rf "$dest"
mkdir -p "$dest/tests"
cp -r rtl sim tb model "$dest/"
cp -r tests/cases "$dest/tests/"

# Apply the patches in order, without fuzz, so that a patch made for other sources fails
for patch_file in eco/rtl.patch eco/model.patch eco/tb.patch; do
  if [ ! -f "$patch_file" ]; then
    echo "source_copy: $patch_file is missing"
    exit 1
  fi
  echo "source_copy: applying $patch_file"
  patch -p1 -d "$dest" -F0 --batch --forward --no-backup-if-mismatch --quiet <"$patch_file"
done
echo "source_copy: release 1.2 sources in $dest"

#!/usr/bin/env bash
# ============================================================================
# platform.sh : run-time copy of the ASAP7 platform
# ============================================================================
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: platform.sh TARGET_DIR}
withdrawn=fakeram_256x64

# ---------------------------------------------------------------- copy
test -f "$source_dir/lef/asap7_tech_1x_201209.lef"
rm -rf "$target_dir.tmp"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.tmp"
chmod -R u+w "$target_dir.tmp"

# ---------------------------------------------------------------- withdrawn memory
# The 256x64 shape was withdrawn for yield, so its views leave the memory set.
find "$target_dir.tmp" -name "$withdrawn.*" -print -delete

left=$(find "$target_dir.tmp" -name "*$withdrawn*")
if [ -n "$left" ]; then
  echo "error: views of $withdrawn remain: $left" >&2
  exit 1
fi
referring=$(grep -rl --exclude='*.gz' "$withdrawn" "$target_dir.tmp" || true)
if [ -n "$referring" ]; then
  echo "error: files still name $withdrawn: $referring" >&2
  exit 1
fi

# ---------------------------------------------------------------- install
rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
echo "platform copy in $target_dir"

#!/bin/sh
# Make the run-time copy of the ASAP7 platform that synthesis and the flow read.
# The memory release withdrew fakeram_256x128, so every view of it is left out.
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/platform/asap7}

rm -rf "$target_dir.new"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir.new"

find "$target_dir.new" -name 'fakeram_256x128*' -print -exec rm -f {} +

if find "$target_dir.new" -name '*256x128*' | grep . ||
   grep -rl fakeram_256x128 "$target_dir.new" ||
   find "$target_dir.new" -name '*.gz' -exec zgrep -l fakeram_256x128 {} + ; then
    echo "copy_platform: fakeram_256x128 is still in the copy" >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.new" "$target_dir"

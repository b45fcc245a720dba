#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# setup.sh  Run-time ASAP7 platform without withdrawn SRAM shapes
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${PLATFORM_COPY:-$root/build/platform/asap7}
withdrawn="fakeram7_256x256 fakeram_256x128"

# Fresh copy
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# Withdrawn views
for macro in $withdrawn; do
    find "$target_dir" -name "${macro}.*" -print -delete
done

# Lists that name them
for macro in $withdrawn; do
    for listing in $(grep -rlI -- "$macro" "$target_dir" || true); do
        echo "removing $macro from $listing"
        sed -i "/$macro/d" "$listing"
    done
done

# A withdrawn name left anywhere, text or binary, fails the setup
for macro in $withdrawn; do
    if grep -rl -- "$macro" "$target_dir"; then
        echo "setup: $macro is still named in the platform copy" >&2
        exit 1
    fi
done

touch "$target_dir/.ready"
echo "platform copy ready: $target_dir"

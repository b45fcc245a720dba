#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# integration_picture.sh  Floorplan and pin picture for the README
# ----------------------------------------------------------------------------
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 ODB PNG [GDS [WIDTH]]" >&2
    exit 2
fi
odb=$1
png=$2
gds=${3:-}
width=${4:-900}

for input in "$odb" ${gds:+"$gds"}; do
    if [ ! -f "$input" ]; then
        echo "integration_picture: $input not found" >&2
        exit 1
    fi
done

scripts=$(dirname "$0")
dump=$(mktemp)
trap 'rm -f "$dump"' EXIT

# Two threads keep the picture beside a routing run
ODB=$odb DUMP=$dump openroad -threads 2 -exit -no_init -no_splash "$scripts/integration_dump.tcl"
"${PYTHON_EXE:-python3}" "$scripts/integration_picture.py" "$dump" "$png" "$width" ${gds:+"$gds"}

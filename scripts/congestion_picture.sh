#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# congestion_picture.sh  Global route congestion picture of a database
# ----------------------------------------------------------------------------
set -euo pipefail

odb=$1
png=$2
width=${3:-800}
dump=$(mktemp)

# The heat map is filled only with the GUI enabled
ODB=$odb DUMP=$dump QT_QPA_PLATFORM=offscreen \
    openroad -gui -no_init scripts/congestion_dump.tcl >"$dump.log" 2>&1 || {
    tail -n 20 "$dump.log"
    exit 1
}
"${PYTHON_EXE:-python3}" scripts/congestion_picture.py "$dump" "$png" "$width"
rm -f "$dump" "$dump.macros" "$dump.log"

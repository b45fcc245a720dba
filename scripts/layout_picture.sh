#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# layout_picture.sh  Layout picture of a database, for records and README
# ----------------------------------------------------------------------------
set -euo pipefail

odb=$1
png=$2
width=${3:-800}
dump=$(mktemp)

ODB=$odb DUMP=$dump openroad -exit -no_init -no_splash scripts/layout_dump.tcl >/dev/null
"${PYTHON_EXE:-python3}" scripts/layout_picture.py "$dump" "$png" "$width"
rm -f "$dump"
echo "picture $png from $odb"

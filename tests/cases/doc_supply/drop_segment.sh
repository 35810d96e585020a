#!/bin/bash
# An IR folder whose VDD current file has lost the strap segment east of the first south tap:
# $1 the ir folder, $2 the case folder
set -euo pipefail
mkdir -p "$2"
awk -F, '$1 == "TopMetal2" && $2 == "855.0000" && $3 == "8.0000" && $5 == "865.0000" { dropped = 1; next } { print }
  END { if (!dropped) { print "drop_segment: no segment east of the tap" > "/dev/stderr"; exit 1 } }' \
  "$1/VDD.current.csv" > "$2/VDD.current.csv"
ln -sf "$(realpath "$1/VSS.current.csv")" "$2/VSS.current.csv"

#!/bin/bash
# Drops the placement line of scan_en from the top's DEF: $1 in, $2 out
set -euo pipefail
awk '
  /^    - scan_en \+ NET scan_en / { pin = 1 }
  pin && /\+ FIXED/ { sub(/\+ FIXED \( -?[0-9]+ -?[0-9]+ \) N /, ""); dropped = 1; pin = 0 }
  { print }
  END { if (!dropped) { print "drop_placement: scan_en has no FIXED line" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"

#!/bin/bash
# Moves tap_tdo 4.8 um east along the south edge of the top's DEF: $1 in, $2 out
set -euo pipefail
awk '
  /^    - tap_tdo \+ NET tap_tdo / { pin = 1 }
  pin && /\+ FIXED \( 1709280 500 \) N ;/ { sub(/1709280/, "1714080"); moved = 1; pin = 0 }
  { print }
  END { if (!moved) { print "move_pin: tap_tdo not found at 1709280 500" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"

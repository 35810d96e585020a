#!/bin/bash
# Connects the clock pin of the partition's first scan flop to a net that nothing drives: $1 in, $2 out
set -euo pipefail
awk '
  /^ sg13g2_sdfrbpq_1 / && !done { flop = 1 }
  flop && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(floating_clock)"); flop = 0; done = 1 }
  { print }
  END { if (!done) { print "float_clock: no scan flop found" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"

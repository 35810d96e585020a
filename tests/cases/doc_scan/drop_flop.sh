#!/bin/bash
# Deletes the 100th flop record of chain 2 from a chain file: $1 in, $2 out
set -euo pipefail
awk '$1 == "flop" && $2 == 2 && ++seen == 100 { dropped = 1; next } { print }
  END { if (!dropped) { print "drop_flop: chain 2 has fewer than 100 flops" > "/dev/stderr"; exit 1 } }' "$1" > "$2"

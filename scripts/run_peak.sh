#!/bin/bash
# Runs a command and prints its wall time and the peak of the summed resident memory of its
# process tree, sampled every SAMPLE_SECONDS (default 5).
# Usage: run_peak.sh LOG COMMAND...

log=$1
shift
sample=${SAMPLE_SECONDS:-5}
start=$SECONDS
"$@" &
root=$!
peak=0

# Summed RSS of the tree under the root
tree_rss() {
  ps -eo pid=,ppid=,rss= | awk -v root="$1" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        p = pid
        while (p != "" && p != 0 && p != root) p = parent[p]
        if (p == root) total += rss[pid]
      }
      print total + 0
    }'
}

while kill -0 $root 2>/dev/null; do
  now=$(tree_rss $root)
  [ "$now" -gt "$peak" ] && peak=$now
  sleep $sample
done
wait $root
status=$?
echo "run_peak: exit $status, $((SECONDS - start)) s, peak $((peak / 1024)) MB, $* " | tee -a "$log"
exit $status

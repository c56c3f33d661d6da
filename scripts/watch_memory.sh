#!/bin/bash
# Peak memory in use on the machine while a command runs: watch_memory.sh LOG COMMAND...
# Samples /proc/meminfo every 10 s; the command's exit status is passed on.
log=$1
shift
mkdir -p "$(dirname "$log")"
samples=$log.samples
: > "$samples"
sample() {
    awk '/^MemTotal/ {total = $2} /^MemAvailable/ {free = $2} END {printf "%.1f\n", (total - free) / 1048576}' /proc/meminfo >> "$samples"
}
sample
(
    while true; do
        sleep 10
        sample
    done
) &
sampler=$!
start=$SECONDS
"$@"
status=$?
kill $sampler 2>/dev/null
wait $sampler 2>/dev/null
sample
elapsed=$((SECONDS - start))
peak=$(sort -g "$samples" | tail -n 1)
if [ -z "$peak" ]; then
    echo "watch_memory: no sample taken" >&2
    exit 1
fi
printf 'wall time %d s (%d h %02d min), peak memory in use %s GB of %s GB, exit %d: %s\n' \
    $elapsed $((elapsed / 3600)) $((elapsed % 3600 / 60)) "$peak" \
    "$(awk '/^MemTotal/ {printf "%.1f", $2 / 1048576}' /proc/meminfo)" $status "$*" | tee "$log"
exit $status

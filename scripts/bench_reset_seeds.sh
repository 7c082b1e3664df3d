#!/usr/bin/env bash
# The reset test (resets alone and together, at their minimum lengths, from
# random states) over many seeds. Passes only when every seed ends BENCH PASS.
# usage: scripts/bench_reset_seeds.sh BENCH_BINARY OUT_DIR [SEEDS] [JOBS]

set -u

binary=${1:?bench binary}
out=${2:?output folder}
seeds=${3:-200}
jobs=${4:-4}
period_ns=${BENCH_PERIOD_NS:-1.176}

if [ ! -x "$binary" ]; then
    echo "FAIL  no bench binary at $binary"
    exit 1
fi
if [ "$seeds" -lt 1 ]; then
    echo "FAIL  no seeds to run"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/resets_seed_*.log "$out"/resets_seed_*.rc

export binary out period_ns
seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c \
    '"$binary" +test=resets +seed={} +period_ns="$period_ns" > "$out/resets_seed_{}.log" 2>&1;
     echo $? > "$out/resets_seed_{}.rc"'

status=0
failed=0
for seed in $(seq 1 "$seeds"); do
    log=$out/resets_seed_$seed.log
    if [ ! -s "$log" ]; then
        echo "FAIL  seed $seed: no log"
        status=1; failed=$((failed + 1))
        continue
    fi
    last=$(grep -v '^- ' "$log" | tail -1)
    code=$(cat "$out/resets_seed_$seed.rc" 2>/dev/null)
    if [ "$last" != "BENCH PASS" ] || [ "$code" != 0 ]; then
        echo "FAIL  seed $seed: $(grep -m1 '^ERROR' "$log" || echo "last line '$last', exit status '$code'")"
        status=1; failed=$((failed + 1))
    fi
done
echo "reset seeds: $((seeds - failed)) of $seeds pass"
exit $status

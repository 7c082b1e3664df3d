#!/usr/bin/env bash
# Lookup rate probe over seeds 1 to SEEDS, a line a seed and the spread
# usage: tests/lookup/run_rate.sh BINARY OUT_DIR [SEEDS] [JOBS] [PLUSARGS...]

set -u

binary=${1:?probe binary}
out=${2:?output folder}
seeds=${3:-20}
jobs=${4:-3}
shift $(( $# < 4 ? $# : 4 ))
extra="$*"
period_ns=${BENCH_PERIOD_NS:-1.176}

if [ ! -x "$binary" ]; then
    echo "FAIL  no probe binary at $binary"
    exit 1
fi
if ! [[ $seeds =~ ^[0-9]+$ ]] || [ "$seeds" -lt 1 ]; then
    echo "FAIL  no seeds to run ('$seeds')"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/rate_seed_*.log "$out"/rate_seed_*.rc "$out"/seeds.txt

# Runs
export binary out period_ns extra
seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c \
    '"$binary" +test=rate +seed={} +period_ns="$period_ns" $extra > "$out/rate_seed_{}.log" 2>&1;
     echo $? > "$out/rate_seed_{}.rc"'

# The one value of a FIGURE line, or nothing when it is missing, repeated or
# not a number
figure() {
    local value
    value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1")
    if [ "$(printf '%s\n' "$value" | grep -c .)" -eq 1 ] && [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "$value"
    fi
}

# Every line of a log must be one that the probe or the simulator writes
known='^(lookup probe: |FIGURE [a-z0-9_]+ -?[0-9.]+$|CHECK [a-z0-9_]+ (pass|FAIL): |ERROR |TRACE |lookups [0-9]+ blocks |lookup latency max |errors [0-9]+$|BENCH (PASS|FAIL)$|- )'

status=0
failed=0
names="lookups_accepted_per_kcycle lookups_offered_per_kcycle lookup0_backlog_end lookup1_backlog_end
       lookup0_backlog_peak lookup1_backlog_peak lookup0_not_ready_waiting lookup1_not_ready_waiting
       writes_per_kcycle"
: > "$out/seeds.txt"
for seed in $(seq 1 "$seeds"); do
    log=$out/rate_seed_$seed.log
    if [ ! -s "$log" ]; then
        echo "FAIL  seed $seed: no log"
        status=1
        failed=$((failed + 1))
        continue
    fi
    unknown=$(grep -Evc "$known" "$log")
    if [ "$unknown" -gt 0 ]; then
        echo "FAIL  seed $seed: $unknown unparsed lines, first: $(grep -Ev -m1 "$known" "$log")$(grep -m1 '^ERROR' "$log" | sed 's/^/, after /' | cut -c1-160)"
        status=1
        failed=$((failed + 1))
        continue
    fi
    values=()
    missing=""
    for name in $names; do
        value=$(figure "$log" "$name")
        [ -z "$value" ] && missing="$missing $name"
        values+=("$value")
    done
    if [ -n "$missing" ]; then
        echo "FAIL  seed $seed: figures not read:$missing"
        status=1
        failed=$((failed + 1))
        continue
    fi
    verdict=pass
    last=$(grep -v '^- ' "$log" | tail -1)
    code=$(cat "$out/rate_seed_$seed.rc" 2>/dev/null)
    if [ "$last" != "BENCH PASS" ] || [ "$code" != 0 ] || grep -q '^CHECK [a-z0-9_]* FAIL' "$log"; then
        verdict="FAIL $(grep -m1 '^ERROR' "$log" | cut -c1-160)"
        [ -z "${verdict#FAIL }" ] && verdict="FAIL last line '$last', exit status '$code'"
        status=1
        failed=$((failed + 1))
    fi
    printf 'seed %3d  accepted %7s  offered %7s  backlog end %s/%s peak %2s/%-2s  not ready %4s/%-4s  writes %7s  %s\n' \
        "$seed" "${values[@]}" "$verdict"
    echo "$seed ${values[*]}" >> "$out/seeds.txt"
done

runs=$(wc -l < "$out/seeds.txt")
if [ "$runs" -eq 0 ]; then
    echo "RATE FAIL, no seed gave its figures"
    exit 1
fi

# Minimum, median and maximum of one column
summary() {
    awk -v column="$2" '{ print $column }' "$out/seeds.txt" | sort -g | awk -v name="$1" '
        { value[NR] = $1 }
        END {
            median = NR % 2 ? value[(NR + 1) / 2] : (value[NR / 2] + value[NR / 2 + 1]) / 2
            printf "%-28s min %8.1f  median %8.1f  max %8.1f\n", name, value[1], median, value[NR]
        }'
}
summary lookups_accepted_per_kcycle 2
summary lookups_offered_per_kcycle 3
summary lookup0_backlog_end 4
summary lookup1_backlog_end 5
summary lookup0_backlog_peak 6
summary lookup1_backlog_peak 7
summary lookup0_not_ready_waiting 8
summary lookup1_not_ready_waiting 9
summary writes_per_kcycle 10

if [ "$status" -ne 0 ]; then
    echo "RATE FAIL on $failed of $seeds seeds, $runs gave every figure"
    exit 1
fi
echo "RATE PASS on $seeds seeds"

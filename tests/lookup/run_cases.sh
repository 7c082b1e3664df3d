#!/usr/bin/env bash
# Directed lookup cases, a line a case with its checks
# usage: tests/lookup/run_cases.sh BINARY OUT_DIR "CASES" [JOBS] [PLUSARGS...]
# A case given as name:binary runs on its own binary.

set -u

binary=${1:?probe binary}
out=${2:?output folder}
cases=${3:?case names}
jobs=${4:-3}
shift $(( $# < 4 ? $# : 4 ))
extra="$*"
seed=${LOOKUP_CASE_SEED:-1}
period_ns=${BENCH_PERIOD_NS:-1.176}

if [ ! -x "$binary" ]; then
    echo "FAIL  no probe binary at $binary"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc

for entry in $cases; do
    case $entry in
        *:*) if [ ! -x "${entry#*:}" ]; then echo "FAIL  no binary at ${entry#*:}"; exit 1; fi ;;
    esac
done

export binary out period_ns extra seed
printf '%s\n' $cases | xargs -P "$jobs" -I{} sh -c \
    'name=${1%%:*}; run=$binary; case $1 in *:*) run=${1#*:} ;; esac;
     "$run" +test="$name" +seed="$seed" +period_ns="$period_ns" $extra > "$out/$name.log" 2>&1;
     echo $? > "$out/$name.rc"' sh {}

known='^(lookup probe: |FIGURE [a-z0-9_]+ -?[0-9.]+$|CHECK [a-z0-9_]+ (pass|FAIL): |ERROR |TRACE |lookups [0-9]+ blocks |lookup latency max |errors [0-9]+$|BENCH (PASS|FAIL)$|- )'

status=0
failed=0
count=0
for entry in $cases; do
    name=${entry%%:*}
    count=$((count + 1))
    log=$out/$name.log
    verdict=pass
    if [ ! -s "$log" ]; then
        verdict="FAIL no log"
    elif [ "$(grep -Evc "$known" "$log")" -gt 0 ]; then
        verdict="FAIL unparsed line: $(grep -Ev -m1 "$known" "$log")$(grep -m1 '^ERROR' "$log" | sed 's/^/, after /' | cut -c1-160)"
    else
        last=$(grep -v '^- ' "$log" | tail -1)
        code=$(cat "$out/$name.rc" 2>/dev/null)
        checks=$(grep -c '^CHECK ' "$log")
        bad=$(grep -c '^CHECK [a-z0-9_]* FAIL' "$log")
        if [ "$last" != "BENCH PASS" ] || [ "$code" != 0 ] || [ "$bad" -ne 0 ] || [ "$checks" -eq 0 ]; then
            verdict="FAIL $(grep -m1 '^ERROR' "$log" | cut -c1-160)"
            [ -z "${verdict#FAIL }" ] && verdict="FAIL last line '$last', exit status '$code', $checks checks"
        else
            verdict="pass ($checks checks)"
        fi
    fi
    case $verdict in
        FAIL*) status=1; failed=$((failed + 1)) ;;
    esac
    printf '%-22s %s\n' "$name" "$verdict"
done

if [ "$status" -ne 0 ]; then
    echo "CASES FAIL, $failed of $count"
    exit 1
fi
echo "CASES PASS, $count of $count"

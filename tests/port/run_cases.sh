#!/usr/bin/env bash
# Directed port cases, one case file each
# usage: tests/port/run_cases.sh BUILD_DIR OUT_DIR JOBS "CASE_FILES" [PLUSARGS...]
# A case file with banks=6 runs on BUILD_DIR/banks6, any other on BUILD_DIR.
# Every case gets +wait_bound from the interface (PORT_INTERFACE).

set -u

build=${1:?build folder}
out=${2:?output folder}
jobs=${3:?jobs}
cases=${4:?case files}
shift 4
extra="$*"
seed=${PORT_CASE_SEED:-1}
limit=${PORT_CASE_TIMEOUT:-120}
top=Vwct_port_tb

if [ -z "${cases// }" ]; then
    echo "FAIL  no case files given"
    exit 1
fi

# Lookup wait bound
interface=${PORT_INTERFACE:-$(dirname "$0")/../../doc/interface.rst}
case " $extra" in
    *" +wait_bound="*)
        echo "FAIL  +wait_bound is taken from $interface and cannot be given"
        exit 1 ;;
esac
declare -A bound
for banks in 8 6; do
    bound[$banks]=$("$(dirname "$0")/wait_bound.sh" "$interface" $banks 2>&1) || { echo "${bound[$banks]}"; exit 1; }
    echo "lookup wait bound at $banks banks ${bound[$banks]} cycles, from $interface"
done

# Every case file and binary must exist before anything runs
status=0
runs=()
for file in $cases; do
    name=$(basename "$file" .txt)
    if [ ! -r "$file" ]; then
        echo "FAIL  no case file at $file"
        status=1
        continue
    fi
    banks=$(sed -n 's/^banks=\([0-9]*\)[[:space:]]*$/\1/p' "$file" | tail -1)
    binary=$build/$top
    [ -n "$banks" ] && [ "$banks" != 8 ] && binary=$build/banks$banks/$top
    if [ -z "${bound[${banks:-8}]:-}" ]; then
        echo "FAIL  no lookup wait bound for $file at ${banks:-8} banks"
        status=1
        continue
    fi
    if [ ! -x "$binary" ]; then
        echo "FAIL  no binary at $binary for $file"
        status=1
        continue
    fi
    runs+=("$name $file $binary ${bound[${banks:-8}]}")
done
[ "$status" -ne 0 ] && exit 1

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc

export out extra seed limit
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 sh -c \
    'timeout "$limit" "$3" +case="$2" +seed="$seed" +wait_bound="$4" $extra > "$out/$1.log" 2>&1;
     echo $? > "$out/$1.rc"' sh

known='^(port case: |FIGURE [a-z0-9_]+ -?[0-9.]+$|CHECK [a-z0-9_]+ (pass|FAIL): |ERROR |TRACE |lookups [0-9]+ blocks |errors [0-9]+$|BENCH (PASS|FAIL)$|- )'

failed=0
count=0
for run in "${runs[@]}"; do
    set -- $run
    name=$1
    count=$((count + 1))
    log=$out/$name.log
    code=$(cat "$out/$name.rc" 2>/dev/null)
    if [ "$code" = 124 ]; then
        verdict="FAIL time-out after $limit s"
    elif [ ! -s "$log" ]; then
        verdict="FAIL no log"
    elif [ "$(grep -Evc "$known" "$log")" -gt 0 ]; then
        verdict="FAIL unparsed line: $(grep -Ev -m1 "$known" "$log" | cut -c1-160)"
    else
        last=$(grep -v '^- ' "$log" | tail -1)
        checks=$(grep -c '^CHECK ' "$log")
        bad=$(grep -c '^CHECK [a-z0-9_]* FAIL' "$log")
        if [ "$last" != "BENCH PASS" ] || [ "$code" != 0 ] || [ "$bad" -ne 0 ] || [ "$checks" -eq 0 ]; then
            first=$(grep -m1 '^CHECK [a-z0-9_]* FAIL' "$log")
            [ -z "$first" ] && first=$(grep -m1 '^ERROR' "$log")
            verdict="FAIL $(echo "$first" | cut -c1-200)"
            [ -z "${verdict#FAIL }" ] && verdict="FAIL last line '$last', exit status '$code', $checks checks"
        else
            verdict="pass ($checks checks)"
        fi
    fi
    case $verdict in
        FAIL*) failed=$((failed + 1)) ;;
    esac
    printf '%-30s %s\n' "$name" "$verdict"
done

if [ "$failed" -ne 0 ]; then
    echo "CASES FAIL, $failed of $count"
    exit 1
fi
echo "CASES PASS, $count of $count"

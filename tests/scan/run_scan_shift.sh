#!/usr/bin/env bash
# Scan shift simulation of a wct gate netlist in Icarus
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST_OR_ODB WORK_DIR [CHAIN_REPORT]" >&2
    exit 2
fi
netlist=$1
work=$2
report=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ ! -r "$netlist" ]; then
    echo "FAIL input: cannot read $netlist"
    exit 2
fi
mkdir -p "$work"

# A placed or routed database gives its netlist first
if [[ $netlist == *.odb ]]; then
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$netlist" "$work/design.v" > "$work/write_netlist.tcl"
    if ! openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
        tail -n 20 "$work/write_netlist.log"
        echo "FAIL input: no netlist from $netlist"
        exit 2
    fi
    netlist=$work/design.v
fi

# The kit models only its RVT cells, whose logic the LVT and SLVT cells share
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
flops=$(grep -cE '^\s*SDF[HL]x' "$work/netlist.v" || true)
if [ "$flops" -eq 0 ]; then
    echo "FAIL input: $netlist has no scan flop"
    exit 2
fi

# Optional stitching report, one chain a line: index, clock, length
# A chain can hold every scan flop at most, and the report narrows that.
expected=()
limit=$flops
if [ -n "$report" ]; then
    if [ ! -r "$report" ]; then
        echo "FAIL input: cannot read $report"
        exit 2
    fi
    longest=0
    while read -r line; do
        if [ -z "$line" ] || [[ $line == \#* ]]; then
            continue
        fi
        if [[ ! $line =~ ^([0-9]+)[[:space:]]+[A-Za-z_]+[[:space:]]+([0-9]+)$ ]]; then
            echo "FAIL input: $report has an unreadable line: $line"
            exit 2
        fi
        expected+=("+length${BASH_REMATCH[1]}=${BASH_REMATCH[2]}")
        if [ "${BASH_REMATCH[2]}" -gt "$longest" ]; then
            longest=${BASH_REMATCH[2]}
        fi
    done < "$report"
    chains=$(printf '%s\n' "${expected[@]}" | sed -E 's/=.*//' | sort -u | wc -l)
    if [ ${#expected[@]} -ne 16 ] || [ "$chains" -ne 16 ]; then
        echo "FAIL input: $report lists ${#expected[@]} lines for $chains chains, not 16 chains"
        exit 2
    fi
    limit=$((2 * longest))
fi

if ! iverilog -g2012 -s scan_shift_tb -P "scan_shift_tb.LIMIT=$limit" -o "$work/scan_shift.vvp" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/empty.v" \
    "$root/rtl/models/fakeram_256x64.v" \
    "$root/rtl/models/fakeregfile_128x64.v" \
    "$here/scan_shift_tb.v" \
    "$work/netlist.v" > "$work/compile.log" 2>&1; then
    grep -v '^.*: sorry: ifnone' "$work/compile.log" || true
    echo "FAIL scan_shift: the bench does not compile"
    exit 1
fi

if [ -z "$report" ]; then
    echo "NOTE no stitching report, so chain lengths are held only to the netlist's scan flop count"
fi

# The bench exits non-zero on a miss, and a run without its last line fails too
status=0
vvp -n "$work/scan_shift.vvp" "+flops=$flops" "${expected[@]}" > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^(FIGURE|PASS|FAIL)' "$work/scan_shift.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS scan_shift' "$work/scan_shift.log"; then
    exit 1
fi

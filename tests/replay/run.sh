#!/usr/bin/env bash
# Hazard unit with both lookup ports saturated, over a few seeds and hit rates
# usage: tests/replay/run.sh [OUT_DIR]

set -u

out=${1:-build/replay_saturate}
mkdir -p "$out"

rtl="rtl/wct_hazard.v rtl/wct_hazard_hash.v rtl/wct_hazard_bank.v rtl/wct_hazard_cam.v \
     rtl/wct_replay.v rtl/wct_replay_hold.v rtl/wct_sram_1r1w128x64.v rtl/models/fakeregfile_128x64.v"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top-module replay_saturate_tb \
        tests/replay/replay_saturate_tb.sv $rtl -Mdir "$out/obj" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL  the bench did not build"
    exit 1
fi

status=0
for hit in 2 3 5 20 50; do
    for seed in 1 2 3; do
        log=$out/hit${hit}_seed${seed}.log
        "$out/obj/Vreplay_saturate_tb" +seed="$seed" +hit_percent="$hit" > "$log" 2>&1
        if grep -q '^REPLAY SATURATE PASS' "$log"; then
            echo "pass  hit $hit% seed $seed: $(grep '^lookups' "$log")"
        else
            echo "FAIL  hit $hit% seed $seed: $(grep -m1 '^ERROR' "$log" || tail -1 "$log")"
            status=1
        fi
    done
done
exit $status

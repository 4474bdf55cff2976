#!/usr/bin/env bash
# ============================================================
# capture_latency.sh    Build and run the capture latency bench
# ============================================================
#
# Usage: scripts/capture_latency.sh [--limit N] [--delay N] [--disarm]
# Run from the project root. Exits 1 when either band's latency is above
# the limit (default 5 cycles) or cannot be measured.

set -euo pipefail

limit=5
delay=0
plusargs=()
while [[ $# -gt 0 ]]; do
    case "$1" in
        --limit)  limit=$2; shift 2 ;;
        --delay)  delay=$2; shift 2 ;;
        --disarm) plusargs+=(+disarm); shift ;;
        *)        echo "capture_latency: unknown option $1" >&2; exit 1 ;;
    esac
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-rtl}
work=build/capture_latency
mkdir -p "$work"

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -GDELAY_STAGES="$delay" \
    --top-module capture_latency_tb --Mdir "$work/obj" -o capture_latency_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$rtl/sram_512x64.sv" "$rtl/capture.sv" "$rtl/bank_array.sv" \
    tests/capture_latency_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "capture_latency: FAIL, bench does not build"; exit 1; }

# ------------------------------------------------------------
# Run and check
# ------------------------------------------------------------

status=0
timeout 60 "$work/obj/capture_latency_tb" +limit="$limit" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [[ $status -ne 0 ]]; then
    echo "capture_latency: FAIL, bench exited with $status"
    exit 1
fi

result=0
for band in lo hi; do
    cycles=$(awk -v key="capture_latency_$band" '$1 == "FIGURE" && $2 == key { print $3 }' "$work/run.log")
    if [[ -z $cycles ]]; then
        echo "capture_latency: FAIL, $band band not measured"
        result=1
    elif (( cycles > limit )); then
        echo "capture_latency: FAIL, $band band $cycles cycles, limit $limit"
        result=1
    else
        echo "capture_latency: $band band $cycles cycles, limit $limit"
    fi
done

if [[ $result -ne 0 ]] || grep -q "BENCH FAIL" "$work/run.log" || ! grep -qx "BENCH PASS" "$work/run.log"; then
    echo "capture_latency: FAIL"
    exit 1
fi
echo "capture_latency: PASS"

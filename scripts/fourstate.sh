#!/usr/bin/env bash
# ============================================================
# fourstate.sh    Four-state reset simulation of the RTL
# ============================================================
#
# Usage: scripts/fourstate.sh WORK_DIR [DEFINE...]
# Run from the project root. Exits 1 when a control output is unknown
# after reset, or when the bench cannot be built or run.

set -euo pipefail

if [[ $# -lt 1 ]]; then
    echo "fourstate: usage: scripts/fourstate.sh WORK_DIR [DEFINE...]" >&2
    exit 1
fi
work=$1
shift
defines=()
for name in "$@"; do
    defines+=("-D$name")
done
mkdir -p "$work"

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

# The RTL instantiates the clock gate and the clock mux cells, which
# take the kit's models. The SRAMs take the kit's functional models.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
design=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[[ ${#rtl[@]} -gt 0 ]] || { echo "fourstate: FAIL, no RTL files in $design"; exit 1; }

iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s fourstate_tb -o "$work/fourstate.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "${rtl[@]}" tests/fourstate_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "fourstate: FAIL, bench does not build"; exit 1; }

# ------------------------------------------------------------
# Run and check
# ------------------------------------------------------------

status=0
timeout 600 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1 || status=$?
tail -30 "$work/run.log"
if [[ $status -ne 0 ]]; then
    echo "fourstate: FAIL, simulation exited with $status"
    exit 1
fi
if grep -q "FOURSTATE FAIL" "$work/run.log" || ! grep -q "^FOURSTATE PASS" "$work/run.log"; then
    echo "fourstate: FAIL"
    exit 1
fi
echo "fourstate: PASS"

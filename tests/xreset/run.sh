#!/bin/sh
# Builds and runs the four-state reset simulation; DESIGN names another design file, and RTL_FILES
# replaces its file list, and XRESET_ID (hex) is the ID that the release reads.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/xreset}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ -z "$RTL_FILES" ]; then
    RTL_FILES=$(cd "$ROOT" && python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
        "${DESIGN:-designs/srb_top.json}")
fi
mkdir -p "$BUILD"
cd "$ROOT"

# The cell library reports its ifnone paths as unsupported; Icarus runs without timing.
iverilog -g2012 -DFUNCTIONAL -I rtl -o "$BUILD/sim" -s srb_xreset_tb \
    tests/xreset/srb_xreset_tb.v $RTL_FILES \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

vvp -n "$BUILD/sim" ${XRESET_ID:+"+id=$XRESET_ID"} > "$BUILD/xreset.log" 2>&1 || true
cat "$BUILD/xreset.log"
grep -q '^XRESET PASS' "$BUILD/xreset.log"

#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
DESIGN=${DESIGN:-designs/srb_top.json}
LIST=${1:-tests/cases/mutants/lines.txt}
OUT=${OUT:-build/mutants_lines}
THREADS=${THREADS:-4}
RUN_SECONDS=${RUN_SECONDS:-120}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS="$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    tb/cells/sg13g2_slgcp_1.v"

for needed in "$DESIGN" "$LIST" rtl; do
    if [ ! -e "$needed" ]; then
        echo "MUTANTS FAIL: $needed is missing"
        exit 1
    fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# BENCH SETTINGS
# Sources, include folders, top and runs as the design file gives them, one run a line.
python3 - "$DESIGN" "$OUT" <<'EOF' || { echo "MUTANTS FAIL: cannot read $DESIGN"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
out = sys.argv[2]
open(out + "/files", "w").write("\n".join(design["files"] + bench["files"]) + "\n")
open(out + "/inc", "w").write("\n".join(design["inc"] + bench["inc"]) + "\n")
open(out + "/top", "w").write(bench["top"] + "\n")
open(out + "/timescale", "w").write(bench.get("timescale") or "1ns/1ps")
open(out + "/period", "w").write("%g\n" % design["clocks"][0]["period_ns"])
open(out + "/runs", "w").write("\n".join(bench["plusargs"]) + "\n")
EOF
TOP=$(cat "$OUT/top")
TIMESCALE=$(cat "$OUT/timescale")
PERIOD=$(cat "$OUT/period")

# BUILD AND RUN
# build NAME RTL_FOLDER: the design's RTL files are taken from RTL_FOLDER instead of rtl.
build() {
    local dir=$OUT/$1 rtl=$2 files includes
    mkdir -p "$dir"
    files=$(sed "s|^rtl/|$rtl/|" "$OUT/files")
    includes=$(sed "s|^rtl\$|$rtl|; s|^|-I|" "$OUT/inc")
    verilator --timing --timescale "$TIMESCALE" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe \
        --prefix Vbench --top-module "$TOP" -o bench --x-initial unique --x-assign unique \
        --Mdir "$dir/obj" $includes $MODELS $files > "$dir/build.log" 2>&1 &&
    make -s -C "$dir/obj" -f Vbench.mk -j "$THREADS" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
        >> "$dir/build.log" 2>&1
}

# run_all NAME: every run of the design file; prints the failing runs and returns their count.
run_all() {
    local dir=$OUT/$1 failed=0 run log last status
    while read -r run; do
        [ -n "$run" ] || continue
        log=$dir/run.$(echo "$run" | sed 's/^+//; s/ +/,/g').log
        timeout "$RUN_SECONDS" "$dir/obj/bench" +verilator+seed+1 $run "+period_ns=$PERIOD" \
            > "$log" 2>&1
        status=$?
        last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
        if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
            grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
            failed=$((failed + 1))
            echo "$run: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo "exit $status, last line '$last'")"
        fi
    done < "$OUT/runs"
    return $failed
}

# UNMUTATED
problems=0
RUN_COUNT=$(grep -c . "$OUT/runs")
if ! build unmutated rtl; then
    echo "MUTANTS FAIL: the unmutated bench does not build ($OUT/unmutated/build.log)"
    exit 1
fi
run_all unmutated > "$OUT/unmutated/failures.txt"
failures=$?
if [ $failures -ne 0 ]; then
    echo "MUTANTS FAIL: the unmutated RTL fails $failures of $RUN_COUNT runs"
    cat "$OUT/unmutated/failures.txt"
    exit 1
fi
echo "unmutated: $RUN_COUNT of $RUN_COUNT runs pass"

# MUTANTS
printf '%-24s %-18s %-10s %s\n' mutant file verdict "runs failed" > "$OUT/summary.txt"
caught=0
total=0
while IFS=$'\t' read -r name file old new; do
    case "$name" in ''|'#'*) continue ;; esac
    total=$((total + 1))
    dir=$OUT/$name
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"

    # one line changed, and only that one
    if ! python3 - "$dir/rtl/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("'%s' occurs %d times in %s" % (old, text.count(old), path))
open(path, "w").write(text.replace(old, new))
EOF
    then
        echo "MUTANTS FAIL: $name: the edit does not apply"
        problems=$((problems + 1))
        continue
    fi
    changed=$(diff "rtl/$file" "$dir/rtl/$file" | grep -c '^[<>]')
    if [ "$changed" -ne 2 ]; then
        echo "MUTANTS FAIL: $name changes $changed diff lines, not one line"
        problems=$((problems + 1))
        continue
    fi
    diff "rtl/$file" "$dir/rtl/$file" > "$dir/edit.diff"

    if ! build "$name" "$dir/rtl"; then
        echo "MUTANTS FAIL: $name does not build ($dir/build.log)"
        problems=$((problems + 1))
        continue
    fi
    run_all "$name" > "$dir/failures.txt"
    failures=$?
    if [ $failures -gt 0 ]; then
        verdict=caught
        caught=$((caught + 1))
    else
        verdict=SURVIVED
        problems=$((problems + 1))
    fi
    printf '%-24s %-18s %-10s %s of %s\n' "$name" "$file" "$verdict" "$failures" "$RUN_COUNT" \
        >> "$OUT/summary.txt"
    sed 's/^/    /' "$dir/failures.txt" >> "$OUT/summary.txt"
done < "$LIST"

cat "$OUT/summary.txt"
echo "$caught of $total mutants caught"
if [ $problems -ne 0 ] || [ $total -eq 0 ]; then
    echo "MUTANTS FAIL"
    exit 1
fi
echo "MUTANTS PASS"

#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases_dir=$root/tests/cases/scanflush
out=${OUT:-$root/build/scanflush/cases}
threads=${THREADS:-4}
part_netlist=${SCANFLUSH_PART_NETLIST:?}
part_chains=${SCANFLUSH_PART_CHAINS:?}
part_settings=${SCANFLUSH_PART_SETTINGS:?}
top_settings=${SCANFLUSH_TOP_SETTINGS:?}
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
    names=($(cd "$cases_dir" && ls *.case | sed 's/\.case$//'))
fi

passed=0
failed=0
for name in "${names[@]}"; do
    design=""
    edit=""
    part_edit=""
    own_spares=""
    block_spares=""
    expect=""
    status_wanted=1
    source "$cases_dir/$name.case"
    case_out=$out/$name
    rm -rf "$case_out"
    mkdir -p "$case_out"

    # broken copy
    if [ "$design" = pair ]; then
        netlist=$cases_dir/pair_top.v
        chains=$cases_dir/pair_top_chains.txt
    else
        netlist=$part_netlist
        chains=$part_chains
    fi
    if [ -n "$edit" ]; then
        python3 "$root/tests/scanflush/break_chain.py" --netlist "$netlist" --chains "$chains" \
            --out "$case_out/input" $edit > "$case_out/edit.log" 2>&1
        if [ $? -ne 0 ]; then
            cat "$case_out/edit.log"
            echo "FAIL $name: the broken copy could not be made"
            failed=$((failed + 1))
            continue
        fi
        netlist=$case_out/input/$(basename "$netlist")
        chains=$case_out/input/$(basename "$chains")
    fi

    # partition copy inside the pair
    block_netlist=$part_netlist
    if [ -n "$part_edit" ]; then
        python3 "$root/tests/scanflush/break_chain.py" --netlist "$part_netlist" --chains "$part_chains" \
            --out "$case_out/part" $part_edit >> "$case_out/edit.log" 2>&1
        if [ $? -ne 0 ]; then
            cat "$case_out/edit.log"
            echo "FAIL $name: the broken partition could not be made"
            failed=$((failed + 1))
            continue
        fi
        block_netlist=$case_out/part/$(basename "$part_netlist")
    fi

    # flush
    if [ "$design" = pair ]; then
        arguments=(--top srb_pair_case --netlist "$netlist" --netlist "$block_netlist" --chains "$chains"
            --block "srb_part=$part_chains" $top_settings)
    else
        arguments=(--top srb_part --netlist "$netlist" --chains "$chains" $part_settings)
    fi
    [ -n "$own_spares" ] && arguments+=(--spares "$case_out/input/spare_map.tsv")
    [ -n "$block_spares" ] && arguments+=(--block-spares "srb_part=$case_out/part/spare_map.tsv")
    log=$case_out/scanflush.log
    python3 "$root/tests/scanflush/scanflush.py" "${arguments[@]}" --threads "$threads" \
        --out "$case_out/run" > "$log" 2>&1
    status=$?
    [ $status -ne 0 ] && status=1
    if [ $status -eq $status_wanted ] && grep -qE -- "$expect" "$log"; then
        echo "PASS $name: exit $status with '$expect'"
        [ -s "$case_out/edit.log" ] && sed 's/^/    /' "$case_out/edit.log"
        grep -E '^(chain [0-9]+: expected|spare flip-flops:|FAIL|SCAN)' "$log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected exit $status_wanted with '$expect'; see $log"
        failed=$((failed + 1))
    fi
done

echo "scanflush cases: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Runs each of the project's own checks on a deliberately broken copy of the tree and expects it to fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/negative
threads=${THREADS:-4}
# Cases that read sign-off outputs take them from these levels' folders.
part=${NEGATIVE_PART:-srb_part}
top=${NEGATIVE_TOP:-srb_top}
# NEGATIVE_RELEASE gives the copy's make a release (SIGNOFF_RELEASE) other than its default.
release=${NEGATIVE_RELEASE:+SIGNOFF_RELEASE=$NEGATIVE_RELEASE}
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=($(cd "$root/tests/cases/negative" && ls *.case | sed 's/\.case$//'))
fi

passed=0
failed=0
for name in "${cases[@]}"; do
    copy=$out/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$copy")

    # each case sets target and expect, and edits the copy
    target=""
    expect=""
    edit() {
        local file=$1
        local before=$2
        local after=$3
        if ! grep -qF -- "$before" "$copy/$file"; then
            echo "case $name: text to edit not found in $file"
            return 1
        fi
        python3 - "$copy/$file" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(before, after, 1))
PY
    }
    if ! source "$root/tests/cases/negative/$name.case"; then
        echo "FAIL $name: the broken copy could not be made"
        failed=$((failed + 1))
        continue
    fi

    log=$copy.log
    (cd "$copy" && make $target THREADS=$threads BUILD=build SRB_PART_VIEWS=placed $release) > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qF -- "$expect" "$log"; then
        echo "PASS $name: make $target failed as expected ($expect)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: make $target exited $status; expected failure with '$expect'; see $log"
        failed=$((failed + 1))
    fi
done

echo "negative: $passed passed, $failed failed"
[ $failed -eq 0 ]

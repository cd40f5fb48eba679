#!/bin/sh
# Copies each SOURCE to its TARGET, given as pairs, and fails on a source that is missing or empty.
# Each target appears whole or not at all.
set -eu
while [ "$#" -ge 2 ]; do
    source=$1
    target=$2
    shift 2
    if [ ! -s "$source" ]; then
        echo "handoff: $source is missing or empty" >&2
        exit 1
    fi
    cp "$source" "$target.partial"
    mv "$target.partial" "$target"
    echo "handoff: $target from $source"
done
if [ "$#" -ne 0 ]; then
    echo "handoff: copy.sh takes source and target pairs" >&2
    exit 1
fi

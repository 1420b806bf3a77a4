#!/bin/bash
set -uo pipefail
[ $# -ge 3 ] || { echo "usage: $0 CASE PATTERN COMMAND..." >&2; exit 2; }
name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
    echo "$output" | tail -5
    echo "CASE $name FAIL: the check passed a bad input"
    exit 1
fi

# A failure for any other reason than the one expected does not count.
line=$(grep -E -m1 -- "$pattern" <<<"$output")
if [ -z "$line" ]; then
    echo "$output" | tail -5
    echo "CASE $name FAIL: the check failed (status $status), but not with '$pattern'"
    exit 1
fi
echo "CASE $name: failed as it should: $line"

# Sourced by the own timing and floorplan checks. Expects a fail function.

# run_session LOG KNOWN COMMAND...
# Runs a tool session into LOG and fails on a bad exit status, or on any line of the log that
# matches none of the extended regular expressions in the array named KNOWN.
run_session() {
    local log=$1
    local -n known_lines=$2
    shift 2
    local status=0
    "$@" >"$log" 2>&1 </dev/null || status=$?
    if [ $status -ne 0 ]; then
        grep -E "Error|FAIL" "$log" | head -5 >&2 || true
        fail "$1 ended with status $status (see $log)"
    fi
    local pattern unparsed
    pattern=$(IFS='|'; echo "${known_lines[*]}")
    unparsed=$(grep -v -E "$pattern" "$log" || true)
    if [ -n "$unparsed" ]; then
        fail "$(echo "$unparsed" | wc -l) unparsed lines in $log, the first: $(echo "$unparsed" | head -1)"
    fi
}

require_files() {
    local file
    for file in "$@"; do
        [ -f "$file" ] || fail "missing file $file"
    done
}

#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/checks/floorplan_targets/run
engine=
synth=
top=
threads=2
usage="usage: $0 [-o DIR] [-j THREADS] [-e ENGINE.odb -s ENGINE_SYNTH.odb] [-t TOP.odb]"
while getopts "o:e:s:t:j:" option; do
    case $option in
        o) out=$OPTARG ;;
        e) engine=$OPTARG ;;
        s) synth=$OPTARG ;;
        t) top=$OPTARG ;;
        j) threads=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
if [ -z "$engine$top" ] || [ -n "$engine" -a -z "$synth" ]; then
    echo "$usage" >&2
    exit 2
fi

fail() {
    echo "FLOORPLAN FAIL: $*" >&2
    exit 1
}

source "$root/scripts/tool_session.sh"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/floorplan.log

require_files $engine $synth $top
command -v openroad >/dev/null || fail "no openroad on the path"

known=('^FLOORPLAN ')
FLOORPLAN_ENGINE_ODB=$engine FLOORPLAN_ENGINE_SYNTH=$synth FLOORPLAN_TOP_ODB=$top \
    run_session "$out/floorplan.log" known openroad -no_init -no_splash -threads "$threads" -exit "$here/floorplan_targets.tcl"
grep "^FLOORPLAN" "$out/floorplan.log"
grep -q "^FLOORPLAN PASS$" "$out/floorplan.log" && ! grep -q "^FLOORPLAN FAIL" "$out/floorplan.log" \
    || fail "see $out/floorplan.log"

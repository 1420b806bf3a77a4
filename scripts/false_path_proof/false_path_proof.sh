#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/checks/false_path/run
top_input=
usage="usage: $0 [-o DIR] [-t TOP.v|TOP.odb] ENGINE.v|ENGINE.odb"
while getopts "o:t:" option; do
    case $option in
        o) out=$OPTARG ;;
        t) top_input=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
engine_input=$1

fail() {
    echo "FALSE_PATH_PROOF FAIL: $*"
    exit 1
}

for input in "$engine_input" ${top_input:+"$top_input"}; do
    [ -f "$input" ] || fail "missing file $input"
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/engine "$out"/top "$out"/design.json "$out"/*.log
export TMPDIR=/tmp
run=$out

# NETLISTS
# Each level is written into a folder of its own, because both final databases are called
# 6_final.odb and the reader names its netlist after the database.
source "$root/scripts/netlist_inputs.sh"
out=$run/engine
mkdir -p "$out"
collect_netlists "$engine_input"
engine=${netlists[0]}
top=
if [ -n "$top_input" ]; then
    out=$run/top
    mkdir -p "$out"
    collect_netlists "$top_input"
    top=${netlists[0]}
fi
out=$run
make_cell_models

# DESIGN
# The engines are kept whole in the top, so that their scan_en pins stay visible there.
if [ -n "$top" ]; then
    script="hierarchy -check -top acl_top; setattr -mod -set keep_hierarchy 1 field_engine; flatten"
else
    script="hierarchy -check -top field_engine; flatten"
fi
yosys -q -l "$out/design.log" -p "read_verilog -lib $cells $root/sim/*.v; read_verilog $engine ${top:-}; \
    $script; write_json $out/design.json" >/dev/null 2>&1 \
    || fail "yosys could not read the netlists (see $out/design.log)"

# PROOF
status=0
python3 "$here/false_path_proof.py" ${top:+--top} "$out/design.json" "$out/sinks.log" >"$out/proof.log" 2>&1 || status=$?
cat "$out/proof.log"
if [ $status -ne 0 ]; then
    grep -q "^FALSE_PATH_PROOF FAIL" "$out/proof.log" || fail "the proof ended with status $status (see $out/proof.log)"
    exit 1
fi
grep -q "^FALSE_PATH_PROOF PASS" "$out/proof.log" || fail "no pass line in $out/proof.log"

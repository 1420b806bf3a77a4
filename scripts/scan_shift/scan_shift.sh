#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/checks/scan_shift/run
listing=
limit=500
usage="usage: $0 [-o DIR] [-l LISTING] [-n LIMIT] NETLIST.v|NETLIST.odb [ENGINE_NETLIST ...]"
while getopts "o:l:n:" option; do
    case $option in
        o) out=$OPTARG ;;
        l) listing=$OPTARG ;;
        n) limit=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }

fail() {
    echo "SCAN_SHIFT FAIL: $*" >&2
    exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/design.json "$out"/chains.hex "$out"/sim.vvp "$out"/*.log
export TMPDIR=/tmp

# NETLISTS
source "$root/scripts/netlist_inputs.sh"
collect_netlists "$@"

top=field_engine
define=
if grep -q -E "^[[:space:]]*module[[:space:]]+acl_top[[:space:]]*[(;]" "${netlists[@]}"; then
    top=acl_top
    define=-DACL_TOP
fi

# CELL MODELS
make_cell_models

# CHAINS
# The design is flattened with every cell a black box, so that the tracer sees pins and their
# directions. A block that the netlists don't define stops hierarchy -check.
yosys -q -l "$out/flatten.log" -p "read_verilog -lib $cells $root/sim/*.v; read_verilog ${netlists[*]}; \
    hierarchy -check -top $top; flatten; write_json $out/design.json" >/dev/null 2>&1 \
    || fail "yosys could not flatten $top (see $out/flatten.log)"
python3 "$here/trace_chains.py" "$out/design.json" "$out/chains.hex" --limit "$limit" ${listing:+--listing "$listing"} \
    | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains of $top could not be traced (see $out/chains.log)"

# SHIFT SIMULATION
chains=$(grep -c -v '^//' "$out/chains.hex")
iverilog -g2012 $define -DSCAN_CHAINS="$chains" -s scan_shift_tb -o "$out/sim.vvp" "$here/scan_shift_tb.sv" "${netlists[@]}" "$cells" "$root"/sim/*.v \
    >"$out/compile.log" 2>&1 || { head -20 "$out/compile.log" >&2; fail "iverilog failed (see $out/compile.log)"; }
status=0
timeout 3600 vvp -n "$out/sim.vvp" +chains="$out/chains.hex" >"$out/sim.log" 2>&1 || status=$?
grep -E "^chain .*(wrong|expected)|SCAN_SHIFT" "$out/sim.log" | grep -v " 0 wrong" || true
if [ $status -ne 0 ]; then
    fail "simulation ended with status $status (see $out/sim.log)"
fi
grep -q "^SCAN_SHIFT PASS" "$out/sim.log" && ! grep -q "SCAN_SHIFT FAIL" "$out/sim.log" \
    || fail "no pass line in $out/sim.log"

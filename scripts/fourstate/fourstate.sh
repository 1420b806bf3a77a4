#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/checks/fourstate/rtl
rtl_dir=$root/rtl
while getopts "o:r:" option; do
    case $option in
        o) out=$OPTARG ;;
        r) rtl_dir=$OPTARG ;;
        *) echo "usage: $0 [-o DIR] [-r RTL_DIR] [NETLIST.v|NETLIST.odb ...]" >&2; exit 2 ;;
    esac
done
shift $((OPTIND - 1))

fail() {
    echo "FOURSTATE FAIL: $*" >&2
    exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/sim.vvp "$out"/compile.log "$out"/sim.log
export TMPDIR=/tmp

# NETLISTS
source "$root/scripts/netlist_inputs.sh"
collect_netlists "$@"

# CELL MODELS
sources=("$here/fourstate_tb.sv")
if [ ${#netlists[@]} -gt 0 ]; then
    make_cell_models
    sources+=("${netlists[@]}" "$cells")
else
    sources+=("$here/ICGx2_ASAP7_75t_R.v")
fi

# RTL FOR WHAT THE NETLISTS LEAVE OUT
# With no netlist the whole RTL is simulated. One module per file, so a file is left out when
# a netlist defines the module of its name, and a top netlist, an engine netlist or both can
# be given.
for file in "$rtl_dir"/*.sv; do
    module=$(basename "$file" .sv)
    defined=0
    for netlist in "${netlists[@]}"; do
        if grep -q -E "^[[:space:]]*module[[:space:]]+\\\\?$module[[:space:]]*[(;#]" "$netlist"; then
            defined=1
        fi
    done
    [ $defined -eq 1 ] || sources+=("$file")
done
sources+=("$root"/sim/*.v)
printf '%s\n' "${sources[@]}" >"$out/sources.txt"

# COMPILE AND RUN
iverilog -g2012 -s fourstate_tb -o "$out/sim.vvp" "${sources[@]}" >"$out/compile.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$out/compile.log" | head -20 >&2; fail "iverilog failed (see $out/compile.log)"; }
status=0
timeout 1800 vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1 || status=$?
grep -E "FOURSTATE|checked" "$out/sim.log" || true
if [ $status -ne 0 ]; then
    fail "simulation ended with status $status (see $out/sim.log)"
fi
grep -q "^FOURSTATE PASS" "$out/sim.log" && ! grep -q "FOURSTATE FAIL" "$out/sim.log" \
    || fail "no pass line in $out/sim.log"

#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
top_out=$root/build/signoff/acl_top
engine_out=$root/build/signoff/field_engine
out=$root/build/checks/flat_timing/run
sdc="constraints/acl_top/func_test_off.sdc constraints/acl_top/func.sdc"
spef_limit=10
threads=2
usage="usage: $0 [-t TOP_OUT] [-e ENGINE_OUT] [-o DIR] [-s 'SDC ...'] [-n SPEF_LIMIT] [-j THREADS]"
while getopts "t:e:o:s:n:j:" option; do
    case $option in
        t) top_out=$OPTARG ;;
        e) engine_out=$OPTARG ;;
        o) out=$OPTARG ;;
        s) sdc=$OPTARG ;;
        n) spef_limit=$OPTARG ;;
        j) threads=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

fail() {
    echo "FLAT_TIMING FAIL: $*" >&2
    exit 1
}

source "$root/scripts/tool_session.sh"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.paths
cd "$root"

# INPUTS
# Sign-off names its parasitics after the kit's corners (SS, FF).
corners="slow fast"
for corner in $corners; do
    spef=$([ "$corner" = slow ] && echo SS || echo FF)
    require_files "$top_out/layout/final.v" "$engine_out/layout/final.v" \
        "$top_out/parasitics/$spef.spef" "$engine_out/parasitics/$spef.spef"
done
require_files $sdc
command -v sta >/dev/null || fail "no sta on the path"

# KNOWN TOOL LINES
# The kit's SIMPLE libraries carry timing groups on output pins, which OpenSTA skips. Taps,
# fillers and decaps have no Liberty and stand as black boxes, which time nothing. axi_clk is
# generated on its own port, so no path leads there from clk's port, and OpenSTA says so.
known=(
    '^FLAT_TIMING '
    '^Warning 198: .* module (TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_(R|L|SL) not found\. Creating black box for \S+\.$'
    '^Warning 1212: .*asap7sc7p5t_SIMPLE_(L|R|SL)VT_(SS|FF)_nldm_211120\.lib\.gz line [0-9]+, timing group from output port\.$'
    '^Warning 1062: generated clock axi_clk source pin axi_clk missing paths from master clock clk\.$'
)

# ONE SESSION A CORNER
for corner in $corners; do
    FLAT_CORNER=$corner FLAT_TOP_OUT=$top_out FLAT_ENGINE_OUT=$engine_out FLAT_SDC=$sdc \
        FLAT_SPEF_LIMIT=$spef_limit FLAT_REPORT=$out/$corner.paths \
        run_session "$out/$corner.log" known sta -no_init -no_splash -threads "$threads" -exit "$here/flat_timing.tcl"
    grep "^FLAT_TIMING" "$out/$corner.log"
done

# VERDICT
for corner in $corners; do
    grep -q "^FLAT_TIMING $corner PASS$" "$out/$corner.log" && ! grep -q "^FLAT_TIMING $corner FAIL" "$out/$corner.log" \
        || fail "$corner corner (see $out/$corner.log and $out/$corner.paths)"
done
echo "FLAT_TIMING PASS: setup and hold met at both corners, worst paths in $out"

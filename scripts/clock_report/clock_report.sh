#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
top_out=$root/build/signoff/acl_top
views=$root/build/field_engine/views
out=$root/build/checks/clock_report/run
sdc="constraints/acl_top/func_test_off.sdc constraints/acl_top/func.sdc"
threads=2
usage="usage: $0 [-t TOP_OUT] [-v ENGINE_VIEWS] [-o DIR] [-s 'SDC ...'] [-j THREADS]"
while getopts "t:v:o:s:j:" option; do
    case $option in
        t) top_out=$OPTARG ;;
        v) views=$OPTARG ;;
        o) out=$OPTARG ;;
        s) sdc=$OPTARG ;;
        j) threads=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

fail() {
    echo "CLOCK_REPORT FAIL: $*" >&2
    exit 1
}

source "$root/scripts/tool_session.sh"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log
cd "$root"

# INPUTS
corners="slow fast"
for corner in $corners; do
    spef=$([ "$corner" = slow ] && echo SS || echo FF)
    require_files "$top_out/layout/final.v" "$top_out/parasitics/$spef.spef" "$views/field_engine_$corner.lib"
done
require_files $sdc
command -v sta >/dev/null || fail "no sta on the path"

# KNOWN TOOL LINES
# As in the flat timing check: the kit's SIMPLE libraries, physical cells as black boxes and
# axi_clk generated on its own port.
known=(
    '^CLOCK_REPORT '
    '^Warning 198: .* module (TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx[0-9]+b?)_ASAP7_75t_(R|L|SL) not found\. Creating black box for \S+\.$'
    '^Warning 1212: .*asap7sc7p5t_SIMPLE_(L|R|SL)VT_(SS|FF)_nldm_211120\.lib\.gz line [0-9]+, timing group from output port\.$'
    '^Warning 1062: generated clock axi_clk source pin axi_clk missing paths from master clock clk\.$'
)

# ONE SESSION A CORNER
for corner in $corners; do
    CLOCK_CORNER=$corner CLOCK_TOP_OUT=$top_out CLOCK_ENGINE_VIEW=$views/field_engine_$corner.lib CLOCK_SDC=$sdc \
        run_session "$out/$corner.log" known sta -no_init -no_splash -threads "$threads" -exit "$here/clock_report.tcl"
    grep "^CLOCK_REPORT" "$out/$corner.log"
done

# VERDICT
for corner in $corners; do
    grep -q "^CLOCK_REPORT $corner PASS$" "$out/$corner.log" && ! grep -q "^CLOCK_REPORT $corner FAIL" "$out/$corner.log" \
        || fail "$corner corner (see $out/$corner.log)"
done
echo "CLOCK_REPORT PASS: port registers and engines within the window at both corners"

# Sourced by the own checks: netlists from .v or .odb files, and cell models from Liberty.
# Expects root, out and a fail function; sets netlists and cells.

collect_netlists() {
    netlists=()
    local input verilog index=0
    for input in "$@"; do
        [ -f "$input" ] || fail "no netlist $input"
        case $input in
            *.odb)
                # Both levels' final databases are called 6_final.odb, so each gets its own name.
                index=$((index + 1))
                verilog=$out/netlist_${index}_$(basename "$input" .odb).v
                NETLIST_ODB=$input NETLIST_OUT=$verilog \
                    openroad -no_init -exit -threads 2 "$root/scripts/fourstate/write_netlist.tcl" >"$out/write_netlist_$index.log" 2>&1 \
                    || fail "openroad could not write a netlist from $input (see $out/write_netlist_$index.log)"
                netlists+=("$verilog")
                ;;
            *.v) netlists+=("$(cd "$(dirname "$input")" && pwd)/$(basename "$input")") ;;
            *) fail "$input is neither a Verilog netlist nor an .odb" ;;
        esac
    done
}

# The models are made once and kept, since Yosys takes a while over the four flavours.
make_cell_models() {
    cells=$root/build/checks/cells/asap7_cells.v
    if [ ! -s "$cells" ]; then
        mkdir -p "$(dirname "$cells")"
        CELL_MODELS=$cells.part FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} yosys -q -c "$root/scripts/fourstate/cell_models.tcl" \
            >"$out/cell_models.log" 2>&1 || fail "cell models could not be made (see $out/cell_models.log)"
        mv "$cells.part" "$cells"
    fi
}

#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

ENGINES = 4
PHYSICAL = ["TAPCELL_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_SL", "FILLER_ASAP7_75t_SL", "FILLERxp5_ASAP7_75t_SL",
            "DECAPx1_ASAP7_75t_SL", "DECAPx2_ASAP7_75t_SL"]


def chain(kinds, prefix, first, last):
    """Buffers and inverters in series from net first to net last."""
    nets = [first] + [f"{prefix}_{index}" for index in range(len(kinds) - 1)] + [last]
    lines = [f" wire {net};" for net in nets[1:-1]]
    for index, kind in enumerate(kinds):
        lines.append(f" {kind} {prefix}_{index}_cell (.A({nets[index]}),\n    .Y({nets[index + 1]}));")
    return lines


# Only the count by flavour matters to the check. Every engine cell counts four times, and the
# SLVT taps, fillers and decaps and the SRAM must not count at all.
def netlist(engine_slvt, engine_lvt, top_rvt):
    engine = ["BUFx2_ASAP7_75t_SL"] * engine_slvt + ["INVx1_ASAP7_75t_L"] * engine_lvt
    top = (["BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"] * top_rvt)[:top_rvt]
    lines = ["// written by tests/cases/checks/vt/write_cases.py",
             "module field_engine (key_in,\n    key_out);", " input key_in;", " output key_out;", ""]
    lines += chain(engine, "engine", "key_in", "key_out")
    lines += ["endmodule", "", "module acl_top (key_in,\n    key_out);", " input key_in;", " output key_out;", ""]
    lines.append(" wire engine_in_0;")
    lines += chain(top, "top", "key_in", "engine_in_0")
    for index in range(ENGINES):
        lines.append(f" wire engine_in_{index + 1};")
        lines.append(f" field_engine u_engine_{index} (.key_in(engine_in_{index}),\n"
                     f"    .key_out(engine_in_{index + 1}));")
    lines.append(f" BUFx2_ASAP7_75t_R key_out_buf (.A(engine_in_{ENGINES}),\n    .Y(key_out));")
    lines.append(" fakeram_256x64 u_ram ();")
    lines += [f" {kind} {kind.split('_')[0].lower()}_{index} ();" for index, kind in enumerate(PHYSICAL)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


out = Path(sys.argv[1]).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# CASES
# 8 SLVT cells in 25 is exactly the limit, 12 in 30 is 40%. The top adds one RVT buffer to
# top_rvt.
(out / "clean.v").write_text(netlist(engine_slvt=2, engine_lvt=1, top_rvt=12))
(out / "slvt_40.v").write_text(netlist(engine_slvt=3, engine_lvt=1, top_rvt=13))

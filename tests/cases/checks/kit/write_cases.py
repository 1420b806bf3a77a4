#!/usr/bin/env python3
import gzip
import re
import shutil
import sys
from pathlib import Path

GENERATOR = "tests/cases/checks/kit/write_cases.py"
NEXT_LINE = ",\n    "

# NETLIST CASES
PINS = {
    "SDFH": ["D", "SE", "SI", "CLK", "QN"], "DFFHQN": ["D", "CLK", "QN"], "ICG": ["ENA", "SE", "CLK", "GCLK"],
    "AOI211": ["A1", "A2", "B", "C", "Y"], "AOI21": ["A1", "A2", "B", "Y"], "OA211": ["A1", "A2", "B", "C", "Y"],
    "OA21": ["A1", "A2", "B", "Y"], "AO21": ["A1", "A2", "B", "Y"], "OAI22": ["A1", "A2", "B1", "B2", "Y"],
    "INV": ["A", "Y"], "BUF": ["A", "Y"], "NAND2": ["A", "B", "Y"], "NOR2": ["A", "B", "Y"], "AND2": ["A", "B", "Y"],
    "OR2": ["A", "B", "Y"], "TIELO": ["L"],
}
PORTS = ["clk", "scan_en", "key_in", "key_out"]
MACROS = [" field_engine u_dst_port (.clk(clk),\n    .key(key_in),\n    .result(engine_result));",
          " fakeram7_64x256 u_vector_sram (.clk(clk),\n    .addr_in(key_in),\n    .rd_out(sram_data));"]


def base_cells():
    cells = [(f"\\row_reg[{index}] ", "SDFHx1_ASAP7_75t_R") for index in range(16)]
    cells += [(f"state_{index}_reg", "DFFHQNx2_ASAP7_75t_L") for index in range(2)]
    cells += [(f"valid_{index}_reg", "DFFHQNx1_ASAP7_75t_SL") for index in range(2)]
    cells += [("clock_gate", "ICGx1_ASAP7_75t_R"), ("sel_0", "AOI211xp5_ASAP7_75t_R"), ("mux_0", "OA211x2_ASAP7_75t_L")]
    cells += [(f"sum_{index}", "AO21x1_ASAP7_75t_R") for index in range(4)]
    cells += [(f"pick_{index}", "OAI22xp5_ASAP7_75t_R") for index in range(4)]
    cells += [("tie_low", "TIELOx1_ASAP7_75t_R")]
    cells += [(f"inv_{index}", "INVx1_ASAP7_75t_R") for index in range(20)]
    cells += [(f"buf_{index}", "BUFx2_ASAP7_75t_L") for index in range(20)]
    cells += [(f"nand_{index}", "NAND2xp5_ASAP7_75t_SL") for index in range(14)]
    cells += [(f"nor_{index}", "NOR2xp33_ASAP7_75t_R") for index in range(14)]
    assert len(cells) == 100
    return cells


def physical(fillers, decaps):
    cells = [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R") for index in range(4)]
    cells += [(f"FILLER_{index}", "FILLER_ASAP7_75t_R") for index in range(fillers)]
    return cells + [(f"DECAP_{index}", "DECAPx2_ASAP7_75t_R") for index in range(decaps)]


# Connections only have to look like a netlist, since the check reads names and masters.
def netlist(cells, fillers=6, decaps=2, broken=None):
    lines = [f"// written by {GENERATOR}", f"module acl_top ({NEXT_LINE.join(PORTS)});"]
    lines += [f" input {port};" for port in PORTS[:-1]] + [f" output {PORTS[-1]};", ""]
    lines += [" wire engine_result;", " wire sram_data;"]
    nets = ["clk", "scan_en", "key_in", "engine_result", "sram_data"]
    body = []
    for number, (name, master) in enumerate(cells):
        pins = PINS[re.match(r"[A-Z0-9]+?(?=x)", master).group()]
        output = "n_" + re.sub(r"\W", "_", name.strip().lstrip("\\"))
        lines.append(f" wire {output};")
        connections = [f".{pin}({nets[(3 * number + index) % len(nets)]})" for index, pin in enumerate(pins[:-1])]
        connections.append(f".{pins[-1]}({output})")
        body.append(f" {master} {name} ({NEXT_LINE.join(connections)});")
        nets.append(output)
    if broken is not None:
        body[broken] = body[broken].replace(" (", " ", 1)
    body += [f" {master} {name} ();" for name, master in physical(fillers, decaps)]
    lines += [""] + MACROS + body + [f" assign key_out = {nets[-1]};", "endmodule"]
    return "\n".join(lines) + "\n"


SWAPS = {"SDFHx1": "SDFHx2", "DFFHQNx1": "DFFHQNx2", "ICGx1": "ICGx2", "AOI211xp5": "AOI21xp5", "OA211x2": "OA21x2"}


def eco_cells(extra_buffers=0, left_banned=()):
    cells = []
    for name, master in base_cells():
        cell, flavour = master.split("_ASAP7_75t_")
        if cell in SWAPS and name not in left_banned:
            master = f"{SWAPS[cell]}_ASAP7_75t_{flavour}"
        if name == "buf_7":
            continue
        if name == "inv_3":
            master = "INVx2_ASAP7_75t_R"
        cells.append((name, master))
        if name == "sel_0":
            cells.append(("sel_0_or", "OR2x2_ASAP7_75t_R"))
        if name == "mux_0":
            cells.append(("mux_0_and", "AND2x2_ASAP7_75t_L"))
    cells += [(f"eco_buf_{index}", "BUFx4_ASAP7_75t_R") for index in range(1 + extra_buffers)]
    return cells


# LIBERTY CASES
DATES = {"AO": "211120", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120", "INVBUF": "220122"}
VTS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
AO_FAMILIES = ["A2O1A1I", "A2O1A1O1I", "AO21", "AO22", "AO211", "AO221", "AO222", "AO31", "AO32", "AO33",
               "AO322", "AO331", "AO332", "AO333", "AOI21", "AOI22", "AOI211", "AOI221", "AOI222", "AOI31",
               "AOI32", "AOI33", "AOI311", "AOI321", "AOI322", "AOI331", "AOI332", "AOI333"]
OA_FAMILIES = ["O2A1O1I", "OA21", "OA22", "OA211", "OA221", "OA222", "OA31", "OA33", "OA331", "OA332", "OA333",
               "OAI21", "OAI22", "OAI211", "OAI221", "OAI222", "OAI31", "OAI32", "OAI33", "OAI311", "OAI321",
               "OAI322", "OAI331", "OAI332", "OAI333"]

# Some functions are written in the other forms that Liberty allows, to exercise the parser.
SPECIAL_FUNCTIONS = {
    "A2O1A1I": "!(((A1 * A2) + B) * C)",
    "A2O1A1O1I": "!((((A1 * A2) + B) * C) + D)",
    "O2A1O1I": "!(((A1 + A2) * B) + C)",
    "AOI22": "(A1 A2 + B1 B2)'",
    "OAI21": "!((A1 | A2) & B)",
    "OA22": "(A1 + A2) (B1 + B2)",
}


def two_level(family):
    """Function of an AO or OA family from its name, one group of inputs a digit."""
    kind, digits = re.match(r"(AOI|AO|OAI|OA)(\d+)$", family).groups()
    inner, outer = (" * ", " + ") if kind.startswith("AO") else (" + ", " * ")
    groups = []
    for letter, size in zip("ABC", digits):
        names = [letter] if size == "1" else [f"{letter}{index}" for index in range(1, int(size) + 1)]
        groups.append("(" + inner.join(names) + ")")
    text = outer.join(groups)
    return f"!({text})" if kind.endswith("I") else text


def combinational(name, function, output="Y"):
    inputs = sorted(set(re.findall(r"[A-Z][A-Z0-9]*", function)))
    lines = [f"  cell ({name}) {{", "    area : 0.1;"]
    for pin in inputs:
        lines += [f"    pin ({pin}) {{", "      direction : input;", "      capacitance : 0.5;", "    }"]
    lines += [f"    pin ({output}) {{", "      direction : output;", f"      function : \"{function}\";",
              "      timing () {", f"        related_pin : \"{inputs[0]}\";", "        cell_rise (delay_2x2) {",
              "          index_1 (\"5, 10\");", "          values ( \\", "            \"1, 2\", \\",
              "            \"3, 4\" \\", "          );", "        }", "      }", "    }", "  }"]
    return lines


def sequential(name):
    family = re.match(r"[A-Z]+?(?=x)", name).group()
    pins = {"DFFHQN": "D CLK", "DFFLQN": "D CLK", "DFFASRHQN": "D CLK RESETN SETN", "SDFH": "D SE SI CLK",
            "SDFL": "D SE SI CLK", "DHL": "D CLK", "DLL": "D CLK", "ICG": "ENA SE CLK"}[family].split()
    lines = [f"  cell ({name}) {{", "    area : 0.2;"]
    if family == "ICG":
        lines += ["    clock_gating_integrated_cell : latch_posedge_precontrol;",
                  "    statetable (\"CLK ENA SE\", \"IQ\") { \\", "       table : \"L L L : - : L , \\",
                  "                L H - : - : H ,\\", "                H - - : - : N \"; }"]
    elif family in ("DHL", "DLL"):
        enable = "CLK" if family == "DHL" else "!CLK"
        lines += ["    latch (IQ,IQN) {", "      data_in : \"D\";", f"      enable : \"{enable}\";", "    }"]
    else:
        clock = "!CLK" if family in ("DFFLQN", "SDFL") else "CLK"
        data = "(D * !SE) + (SE * SI)" if family.startswith("SDF") else "D"
        lines += ["    ff (IQN,IQNN) {", f"      next_state : \"!({data})\";", f"      clocked_on : \"{clock}\";"]
        if family == "DFFASRHQN":
            lines += ["      clear : \"!RESETN\";", "      preset : \"!SETN\";"]
        lines += ["    }"]
    for pin in pins:
        lines += [f"    pin ({pin}) {{", "      direction : input;", "    }"]
    output, function = ("GCLK", "state_function : \"CLK & IQ\"") if family == "ICG" else \
        ("Q", "function : \"IQ\"") if family in ("DHL", "DLL") else ("QN", "function : \"IQN\"")
    lines += [f"    pin ({output}) {{", "      direction : output;", f"      {function};", "    }", "  }"]
    return lines


def library(family, vt, corner, change):
    suffix = f"_ASAP7_75t_{vt}"
    name = f"asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_{DATES[family]}"
    lines = ["/* Stand-in for the kit's Liberty,", f"   written by {GENERATOR} */", f"library ({name}) {{",
             "  delay_model : table_lookup;", "  capacitive_load_unit (1,ff);",
             "  lu_table_template (delay_2x2) {", "    variable_1 : input_net_transition;",
             "    index_1 (\"5, 10\");", "  }"]
    if family in ("AO", "OA"):
        for cell_family in AO_FAMILIES if family == "AO" else OA_FAMILIES:
            function = change(cell_family, vt, corner, SPECIAL_FUNCTIONS.get(cell_family) or two_level(cell_family))
            drives = ["x1", "x2"] if cell_family == "AO21" else ["xp5"] if cell_family.endswith("I") else ["x2"]
            for drive in drives:
                lines += combinational(cell_family + drive + suffix, function)
    elif family == "SEQ":
        for cell in ["DFFHQNx1", "DFFHQNx2", "DFFLQNx1", "DFFLQNx2", "SDFHx1", "SDFHx2", "SDFLx1", "ICGx1", "ICGx2",
                     "DHLx1", "DLLx1", "DFFASRHQNx1"]:
            lines += sequential(cell + suffix)
    elif family == "SIMPLE":
        lines += combinational("NAND2xp5" + suffix, "!(A * B)")
    else:
        lines += combinational("INVx1" + suffix, "!A") + combinational("BUFx2" + suffix, "A")
    return "\n".join(lines + ["}"]) + "\n"


def write_kit(folder, edit=None, family=None, vt=None, corner=None):
    """Writes a stand-in kit, with edit applied to the function of one family where given."""
    def change(cell_family, cell_vt, cell_corner, function):
        hit = cell_family == family and vt in (None, cell_vt) and corner in (None, cell_corner)
        return edit(function) if hit else function

    folder.mkdir(parents=True)
    for kit_family in DATES:
        for kit_vt in VTS:
            for kit_corner in CORNERS:
                text = library(kit_family, kit_vt, kit_corner, change)
                name = f"asap7sc7p5t_{kit_family}_{kit_vt}VT_{kit_corner}_nldm_{DATES[kit_family]}.lib"
                if kit_family in ("AO", "OA"):
                    (folder / (name + ".gz")).write_bytes(gzip.compress(text.encode()))
                else:
                    (folder / name).write_text(text)


out = Path(sys.argv[1]).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# 100 standard cells in the base. The clean ECO makes 21 swaps and changes 5 cells (two from
# decomposing the AOI211 and OA211, a new and a removed buffer and a resized inverter), which is
# exactly the 5% limit. It also takes out three fillers and a decap, which do not count.
(out / "base.v").write_text(netlist(base_cells()))
(out / "eco_clean.v").write_text(netlist(eco_cells(), fillers=3, decaps=1))
(out / "eco_banned_left.v").write_text(netlist(eco_cells(left_banned=["\\row_reg[7] "]), fillers=3, decaps=1))
(out / "eco_changes_6.v").write_text(netlist(eco_cells(extra_buffers=1), fillers=3, decaps=1))
(out / "eco_unparsed_line.v").write_text(netlist(eco_cells(), fillers=3, decaps=1, broken=40))

write_kit(out / "kit_clean")
write_kit(out / "kit_missing")
(out / "kit_missing" / "asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib").unlink()
write_kit(out / "kit_truncated")
truncated = out / "kit_truncated" / "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
truncated.write_bytes(truncated.read_bytes()[:-100])
write_kit(out / "kit_bad_function", lambda function: function[:-1], "OA22", "L", "SS")
write_kit(out / "kit_corner_differs", lambda function: "(A1 * A2) + (B * A1)", "AO21", "R", "FF")
write_kit(out / "kit_three_high_ao21", lambda function: "(A1 * A2 * A3) + (B)", "AO21")

#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ENGINES = ("u_src_addr", "u_dst_addr", "u_src_port", "u_dst_port")
OUTPUT_PINS = {"Y", "QN", "L", "summary_valid"}
CLOCK_PORTS = {"clk", "axi_clk"}
BUS_PINS = {"scan_in": "scan_in[0]"}  # one-bit bus pins of the engine, connected by name


def read_netlist(path):
    text = path.read_text()
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+);", text, re.M):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(high) + 1)]
        for bit in bits:
            ports[bit] = "I" if direction == "input" else "O"
    nets = {}
    for _, instance, body in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((\s*\..*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^)]+)\)", body):
            pin = BUS_PINS.get(pin, pin)
            ends = nets.setdefault(net.strip(), {"driver": None, "loads": []})
            if pin in OUTPUT_PINS:
                ends["driver"] = f"{instance}:{pin}"
            else:
                ends["loads"].append(f"{instance}:{pin}")
    for port, direction in ports.items():
        if port in nets:
            if direction == "I":
                nets[port]["driver"] = port
            else:
                nets[port]["loads"].append(port)
    return ports, nets


# Each load gets its own resistor from the driver, and its capacitance at the load. A net without
# a load has no wire and gets no D_NET, as in the extracted SPEF.
def spef_text(netlist, design, heavy, renamed, dropped):
    ports, nets = read_netlist(netlist)
    lines = [
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "none"', '*VENDOR "none"',
        '*PROGRAM "tests/cases/checks/timing/write_cases.py"', '*VERSION "1"',
        '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS",
    ]
    lines += [f"{port} {direction}" for port, direction in ports.items()]
    for net, ends in nets.items():
        ends["loads"] = [load for load in ends["loads"] if (net, load) not in dropped]
        if not ends["loads"] or net in dropped:
            continue
        driver = ends["driver"]
        # The top's inputs are long wires from the die edge.
        port_wire = design == "acl_top" and driver in ports and net not in CLOCK_PORTS
        values = [heavy.get((net, load), (1500, 12.0) if port_wire else (20, 1.0)) for load in ends["loads"]]
        lines += ["", f"*D_NET {renamed.get(net, net)} {sum(cap for _, cap in values):.1f}", "*CONN"]
        for node, direction in [(driver, "O")] + [(load, "I") for load in ends["loads"]]:
            lines.append(f"*I {node} {direction}" if ":" in node else f"*P {node} {ports[node]}")
        lines.append("*CAP")
        lines += [f"{index} {load} {cap:.1f}" for index, (load, (_, cap)) in enumerate(zip(ends["loads"], values), 1)]
        lines.append("*RES")
        lines += [f"{index} {driver} {load} {resistance}"
                  for index, (load, (resistance, _)) in enumerate(zip(ends["loads"], values), 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


# A level's sign-off folder as the checks read it: layout/final.v and parasitics/CORNER.spef.
# Extra cells go in ahead of endmodule, and dropped nets or (net, load) pairs are left out of
# the SPEF.
def write_level(folder, netlist, design, heavy=None, renamed=None, parasitics=True, extra="", dropped=()):
    (folder / "layout").mkdir(parents=True)
    final = folder / "layout/final.v"
    final.write_text(netlist.read_text().replace("endmodule", extra + "endmodule"))
    if parasitics:
        (folder / "parasitics").mkdir()
        text = spef_text(final, design, heavy or {}, renamed or {}, set(dropped))
        for corner in ("SS", "FF"):
            (folder / "parasitics" / f"{corner}.spef").write_text(text)


def write_case(name, top=None, engine=None, engine_netlist=HERE / "field_engine.v", engine_spef=True, extra="",
               dropped=()):
    case = OUT / name
    write_level(case / "acl_top", HERE / "acl_top.v", "acl_top", heavy=top, extra=extra, dropped=dropped)
    write_level(case / "field_engine", engine_netlist, "field_engine", renamed=engine, parasitics=engine_spef,
                extra=extra)


# Cells without wire on an output, as layout leaves them: a dummy load of the clock tree, spare
# cells on a tie and a clock buffer whose sinks have gone.
UNWIRED = """ wire spare_low;
 wire clk_spare;
 INVx2_ASAP7_75t_R clkload_0 (.A(clk_leaf));
 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_low));
 DFFHQNx2_ASAP7_75t_R spare_reg (.CLK(spare_low),
    .D(spare_low));
 NAND2xp5_ASAP7_75t_R spare_nand (.A(spare_low),
    .B(spare_low));
 BUFx2_ASAP7_75t_R clkbuf_spare (.A(clk_leaf),
    .Y(clk_spare));
"""


OUT = Path(sys.argv[1]).resolve()
if OUT.exists():
    shutil.rmtree(OUT)

# CASES
write_case("clean")
write_case("missing_spef", engine_spef=False)

# The key reaches the four engines over a long, heavily loaded wire.
write_case("key_wire", top={("key_valid", f"{engine}:key_valid"): (2000, 600.0) for engine in ENGINES})

# Clock detours: to one engine, to one port register, and to the AXI registers.
write_case("engine_clock_detour", top={("clk_trunk", "u_dst_port:clk"): (12000, 10.0)})
write_case("register_clock_detour", top={("clk_leaf", "pkt_1_reg:CLK"): (3000, 30.0)})
write_case("axi_clock_detour", top={("axi_clk_trunk", "clkbuf_3:A"): (4000, 30.0)})

# One engine flop is clocked by a tie cell.
write_case("tied_clock", engine_netlist=HERE / "field_engine_tied_clock.v")

# Parasitics of an older engine netlist, whose nets had other names.
write_case("renamed_nets", engine={"key_n": "key_value_n", "key_q": "key_value_q", "stage_n": "stage_q_n"})

# Both levels with cells without wire, and the same top with one net left out of its SPEF and
# one engine's load left out of the key's net.
write_case("unwired", extra=UNWIRED)
write_case("unannotated_driver", extra=UNWIRED, dropped={"hit"})
write_case("boundary_load", extra=UNWIRED, dropped={("key_valid", "u_dst_port:key_valid")})

#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

PORTS = [
    ("input", "clk", 1), ("input", "axi_clk", 1), ("input", "rst_n", 1), ("input", "axi_rst_n", 1),
    ("input", "hdr_valid", 1), ("input", "hdr_data", 112), ("output", "hdr_ready", 1),
    ("output", "res_valid", 1), ("output", "res_hit", 1), ("output", "res_rule", 9),
    ("output", "res_action", 64), ("output", "res_tag", 8),
    ("input", "pkt_in", 576), ("output", "pkt_out", 576),
    ("input", "s_axi_awvalid", 1), ("output", "s_axi_awready", 1), ("input", "s_axi_awaddr", 16),
    ("input", "s_axi_wvalid", 1), ("output", "s_axi_wready", 1), ("input", "s_axi_wdata", 32),
    ("input", "s_axi_wstrb", 4), ("output", "s_axi_bvalid", 1), ("input", "s_axi_bready", 1),
    ("output", "s_axi_bresp", 2), ("input", "s_axi_arvalid", 1), ("output", "s_axi_arready", 1),
    ("input", "s_axi_araddr", 16), ("output", "s_axi_rvalid", 1), ("input", "s_axi_rready", 1),
    ("output", "s_axi_rdata", 32), ("output", "s_axi_rresp", 2),
    ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 42), ("output", "scan_out", 42),
]
PACKET_BITS = 576


def cell(kind, name, **pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return f" {kind}_ASAP7_75t_R {name} ({connections});"


def reset_flop(name, clock, data, reset, output):
    """Asynchronously reset register and the inverter that gives its true output."""
    pins = {"CLK": clock, "D": data, "RESETN": reset, "SETN": "tie_high", "QN": f"{name}_n"}
    if reset is None:
        del pins["RESETN"]
    return [cell("DFFASRHQNx1", f"{name}_reg", **pins), cell("INVx1", f"{name}_inv", A=f"{name}_n", Y=output)]


# The other outputs are left open, since the testbench checks only the ones built here.
def netlist(bvalid_reset=True, ready_reset="axi_rst_n", open_packet_bits=()):
    lines = ["// written by tests/cases/checks/fourstate/write_cases.py",
             "module acl_top (" + ",\n    ".join(name for _, name, _ in PORTS) + ");"]
    lines += [f" {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};" for direction, name, width in PORTS]
    wires = ["tie_high", "clk_leaf", "axi_clk_leaf", "hdr_ready_n", "res_valid_n", "axi_ready_n", "axi_ready",
             "s_axi_bvalid_n", "s_axi_rvalid_n"]
    if ready_reset == "tie_low":
        wires.append(ready_reset)
    lines += [""] + [f" wire {wire};" for wire in wires] + [""]

    # TIES AND CLOCKS
    lines.append(cell("TIEHIx1", "tie_high_cell", H="tie_high"))
    if ready_reset == "tie_low":
        lines.append(cell("TIELOx1", "tie_low_cell", L=ready_reset))
    lines.append(cell("BUFx4", "clkbuf_0", A="clk", Y="clk_leaf"))
    lines.append(cell("BUFx4", "axi_clkbuf_0", A="axi_clk", Y="axi_clk_leaf"))

    # HEADER AND RESULT
    lines += reset_flop("hdr_ready", "clk_leaf", "tie_high", "rst_n", "hdr_ready")
    lines += reset_flop("res_valid", "clk_leaf", "hdr_valid", "rst_n", "res_valid")

    # AXI
    lines += reset_flop("axi_ready", "axi_clk_leaf", "tie_high", ready_reset, "axi_ready")
    for channel in ("awready", "wready", "arready"):
        lines.append(cell("BUFx2", f"s_axi_{channel}_buf", A="axi_ready", Y=f"s_axi_{channel}"))
    if bvalid_reset:
        lines += reset_flop("s_axi_bvalid", "axi_clk_leaf", "s_axi_wvalid", "axi_rst_n", "s_axi_bvalid")
    else:
        # A response flag without reset that holds its value until a handshake, which never comes.
        lines.append(cell("DFFHQNx1", "s_axi_bvalid_reg", CLK="axi_clk_leaf", D="s_axi_bvalid", QN="s_axi_bvalid_n"))
        lines.append(cell("INVx1", "s_axi_bvalid_inv", A="s_axi_bvalid_n", Y="s_axi_bvalid"))
    lines += reset_flop("s_axi_rvalid", "axi_clk_leaf", "s_axi_arvalid", "axi_rst_n", "s_axi_rvalid")

    # THROUGH-BUS
    for bit in range(PACKET_BITS):
        if bit not in open_packet_bits:
            lines.append(cell("DFFHQNx1", f"pkt_{bit}_reg", CLK="clk_leaf", D=f"pkt_in[{bit}]", QN=f"pkt_out[{bit}]"))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


out = Path(sys.argv[1]).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# CASES
(out / "clean.v").write_text(netlist())
(out / "bvalid_no_reset.v").write_text(netlist(bvalid_reset=False))
(out / "ready_reset_tied.v").write_text(netlist(ready_reset="tie_low"))
(out / "ready_reset_open.v").write_text(netlist(ready_reset=None))
(out / "packet_bit_open.v").write_text(netlist(open_packet_bits={575}))

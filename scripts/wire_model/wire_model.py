#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

DRIVERS = ["BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R"]
LENGTHS = [50, 80, 100, 126, 150, 170, 190, 200, 237, 280]
SEGMENTS = 20
PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")


def netlist():
    lines = [f"module wires(input a, output [{len(DRIVERS) * len(LENGTHS) - 1}:0] y);"]
    for k in range(len(DRIVERS) * len(LENGTHS)):
        lines.append(f"  {DRIVERS[k // len(LENGTHS)]} drv{k} (.A(a), .Y(n{k}));")
        lines.append(f"  BUFx2_ASAP7_75t_R rcv{k} (.A(n{k}), .Y(y[{k}]));")
    return "\n".join(lines + ["endmodule"]) + "\n"


def spef(ohms, farads):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "wires"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for k in range(len(DRIVERS) * len(LENGTHS)):
        length = LENGTHS[k % len(LENGTHS)]
        lines += [f"*D_NET n{k} {farads * length:.4f}", "*CONN", f"*I drv{k}:Y O", f"*I rcv{k}:A I", "*CAP"]
        lines += [f"{i} n{k}:{i} {farads * length / SEGMENTS:.5f}" for i in range(1, SEGMENTS + 1)]
        lines.append("*RES")
        nodes = [f"drv{k}:Y"] + [f"n{k}:{i}" for i in range(1, SEGMENTS + 1)] + [f"rcv{k}:A"]
        for i in range(SEGMENTS + 1):
            resistance = ohms * length / SEGMENTS if i < SEGMENTS else 0.1
            lines.append(f"{i + 1} {nodes[i]} {nodes[i + 1]} {resistance:.3f}")
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ohms", type=float, default=12.3, help="per um")
    parser.add_argument("--farads", type=float, nargs="+", default=[0.09, 0.18], help="fF per um")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "wires.v").write_text(netlist())
    script = [f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef",
              f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
    script += [f"read_liberty {lib}" for lib in sorted((PLATFORM / "lib/NLDM").glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*"))]
    script += ["read_verilog wires.v", "link_design wires", "create_clock -name clk -period 1000",
               "set_input_delay 0 -clock clk [get_ports a]", "set_input_transition 20 [get_ports a]"]
    for farads in args.farads:
        name = f"c{farads:g}.spef"
        (args.out / name).write_text(spef(args.ohms, farads))
        script.append(f"read_spef {name}")
        for k in range(len(DRIVERS) * len(LENGTHS)):
            script.append(f'puts "row {farads:g} {k} [get_property [get_pins rcv{k}/A] slew_max] '
                          f'[get_property [get_pins rcv{k}/A] arrival_max_rise]"')
    (args.out / "wires.tcl").write_text("\n".join(script) + "\n")

    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "wires.tcl"],
                         cwd=args.out, capture_output=True, text=True, timeout=300)
    rows = [line.split() for line in run.stdout.splitlines() if line.startswith("row ")]
    if run.returncode != 0 or len(rows) != len(args.farads) * len(DRIVERS) * len(LENGTHS):
        sys.exit(f"FAIL: openroad gave {len(rows)} results (exit {run.returncode})\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    print("fF/um driver " + " ".join(f"{length:>9}" for length in LENGTHS) + "   (um: slew/delay ps)")
    for farads in args.farads:
        for d, driver in enumerate(DRIVERS):
            cells = [rows[args.farads.index(farads) * len(DRIVERS) * len(LENGTHS) + d * len(LENGTHS) + i] for i in range(len(LENGTHS))]
            print(f"{farads:<5g} {driver.split('_')[0]:<7}" + " ".join(f"{float(c[3]):4.0f}/{float(c[4]):<4.0f}" for c in cells))


if __name__ == "__main__":
    main()

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, PARTITIONS, copy_netlist, declare, instance, module_ports, netlists

# CONTROL PORTS
# Inputs named here are held at these values, and every other input except the
# clocks, resets and test pins is left unknown, so that no data bit can settle
# a control output. The outputs listed must be known from the time reset has
# been applied for its minimum.
HELD_INPUTS = {
    "order_slice": {r"src\d_(valid|end)": "0", r"out_ready": "1"},
    "xbar": {r"re\d_(valid|end)": "0", r"link\d\d_credit": "0", r"slice\d_oldest": "0",
             r"cfg_tile_size": "0", r"cfg_slice_map": "32'h934E39E4"},
    "quad_xbar": {r"re\d_(valid|end)": "0", r"ds\d_ready": "1", r"apb_psel": "0", r"apb_penable": "0"},
}
CONTROL_OUTPUTS = {
    "order_slice": [r"src\d_credit", r"out_valid", r"stat_idle", r"stat_issued", r"stat_oldest"],
    "xbar": [r"re\d_credit", r"link\d\d_(valid|end)", r"stat_idle"],
    "quad_xbar": [r"re\d_credit", r"ds\d_valid", r"apb_pready", r"apb_pslverr", r"apb_prdata"],
}

CORE_PERIOD = 0.943
APB_PERIOD = 10.0
RESET_NS = 200.0      # both resets low from the start
RUN_NS = 800.0

# TIME FROM WHICH OUTPUTS MUST BE KNOWN
# At the top, from the end of the shortest legal rst_n, 6 ns. Behind the top's
# synchronizer and pipeline flop such a pulse holds a partition's synchronous
# rst_n low at eight clk edges or more, so a partition's outputs must be known
# from the eighth rising edge after its reset starts (clk rises first at half
# a period).
CORE_RESET_NS = 6.0
PARTITION_RESET_EDGES = 8
KNOWN_FROM_NS = {
    "quad_xbar": CORE_RESET_NS,
    "order_slice": CORE_PERIOD / 2 + (PARTITION_RESET_EDGES - 1) * CORE_PERIOD,
    "xbar": CORE_PERIOD / 2 + (PARTITION_RESET_EDGES - 1) * CORE_PERIOD,
}

# APB reads after reset at the top: ID, STATUS (a core register behind the
# crossing) and an unmapped address.
APB_READS = ["12'h000", "12'h014", "12'hFFC"]
APB_WAIT_LIMIT = 40


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = netlists(args.level, args.stage, args.netlists)
    for source, module in zip(sources, [args.level] + PARTITIONS[args.level]):
        copy_netlist(source, out / f"{module}.v")
    ports = module_ports(out / f"{args.level}.v", args.level)
    names = {name: width for _, name, width in ports}

    values = {}
    for name, width in names.items():
        for pattern, value in HELD_INPUTS[args.level].items():
            if re.fullmatch(pattern, name):
                values[name] = value if "'" in value else f"{width}'d{value}"
    held = set(values)
    values.update({name: "1'b0" for name in ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode") if name in names})

    # Each control output bit goes into the trace by name.
    watched = []
    for direction, name, width in ports:
        if direction != "output":
            continue
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            if matches(CONTROL_OUTPUTS[args.level], name) or matches(CONTROL_OUTPUTS[args.level], bit):
                watched.append(bit)
    missing = [pattern for pattern in CONTROL_OUTPUTS[args.level]
               if not any(re.fullmatch(pattern, bit) or re.fullmatch(pattern, bit.split("[")[0]) for bit in watched)]
    if missing:
        raise CheckError(f"{args.level} has no output matching {', '.join(missing)}")
    unheld = [pattern for pattern in HELD_INPUTS[args.level] if not any(re.fullmatch(pattern, name) for name in held)]
    if unheld:
        raise CheckError(f"{args.level} has no input matching {', '.join(unheld)}")
    (out / "watched.txt").write_text("".join(f"{bit}\n" for bit in watched))

    trace = (out / "trace.txt").resolve()
    apb = "apb_psel" in names
    bench = [
        "`timescale 1ns/1ps",
        "module reset_x_bench;",
        *declare(ports, values),
        *instance(args.level, ports),
        "",
        f"  wire [{len(watched) - 1}:0] watched = {{{', '.join(reversed(watched))}}};",
        "  integer trace;",
        "  integer wait_cycles;",
        "",
        f"  always #{CORE_PERIOD / 2:.4f} clk = ~clk;",
    ]
    if "pclk" in names:
        bench.append(f"  always #{APB_PERIOD / 2:.4f} pclk = ~pclk;")
    bench += [
        "",
        "  // Every watched bit, at every falling core clock edge once reset has",
        "  // been applied.",
        "  initial begin",
        f'    trace = $fopen("{trace}", "w");',
        "    if (trace == 0) $fatal(1, \"cannot write the trace\");",
        f"    #{KNOWN_FROM_NS[args.level]:.4f};",
        "    forever begin",
        "      @(negedge clk);",
        '      $fdisplay(trace, "%0d %b", $rtoi($realtime * 1000.0), watched);',
        "    end",
        "  end",
        "",
        "  initial begin",
        f"    #{RESET_NS};",
    ]
    bench += [f"    {name} = 1'b1;" for name in ("rst_n", "presetn") if name in names]
    if apb:
        bench += ["    repeat (20) @(posedge pclk);"]
        for address in APB_READS:
            bench += [
                "    @(negedge pclk);",
                f"    apb_psel = 1'b1; apb_pwrite = 1'b0; apb_paddr = {address};",
                "    @(negedge pclk);",
                "    apb_penable = 1'b1;",
                "    wait_cycles = 0;",
                "    @(posedge pclk);",
                f"    while (apb_pready !== 1'b1 && wait_cycles < {APB_WAIT_LIMIT}) begin",
                "      @(posedge pclk);",
                "      wait_cycles = wait_cycles + 1;",
                "    end",
                '    $fdisplay(trace, "apb %h %h %b %0d", apb_paddr, apb_prdata, apb_pslverr, wait_cycles);',
                "    @(negedge pclk);",
                "    apb_psel = 1'b0; apb_penable = 1'b0; apb_pwrite = 1'bx; apb_paddr = 12'bx;",
                "    repeat (4) @(posedge pclk);",
            ]
    bench += [
        f"    #{RUN_NS};",
        '    $fdisplay(trace, "end");',
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (out / "bench.sv").write_text("\n".join(bench) + "\n")
    print(f"{args.level}: {len(watched)} control output bits watched, {len(held)} inputs held, the rest unknown")


def judge(args):
    out = Path(args.out)
    watched = (out / "watched.txt").read_text().split()
    trace = out / "trace.txt"
    if not trace.is_file():
        raise CheckError(f"{trace} was not written")
    samples = 0
    ended = False
    unknown = {}
    stalled = []
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        match = re.fullmatch(rf"(\d+) ([01xXzZ]{{{len(watched)}}})", line)
        access = re.fullmatch(r"apb ([0-9a-f]{3}) ([0-9a-fxz]{8}) ([01xz]) (\d+)", line)
        if access and not ended:
            print(f"  APB read of 0x{access[1]}: prdata {access[2]}, pslverr {access[3]}, {access[4]} wait states")
            if int(access[4]) >= APB_WAIT_LIMIT:
                stalled.append(access[1])
        elif match and not ended:
            samples += 1
            # The bench prints the first watched bit last.
            for bit, value in zip(watched, reversed(match[2].lower())):
                if value in "xz" and bit not in unknown:
                    unknown[bit] = (int(match[1]), value)
        elif line == "end" and not ended:
            ended = True
        else:
            raise CheckError(f"{trace}:{number}: unparsed line: {line!r}")
    if not ended:
        raise CheckError(f"{trace} ends early, after {samples} samples")
    if samples < 100:
        raise CheckError(f"{trace} holds only {samples} samples")
    if stalled:
        print(f"FAIL: APB reads of {', '.join(stalled)} were not completed")
        return 1
    if unknown:
        for bit, (time, value) in sorted(unknown.items(), key=lambda item: item[1][0])[:20]:
            print(f"  {bit} is {value} at {time / 1000:.3f} ns")
        print(f"FAIL: {len(unknown)} of {len(watched)} control output bits are unknown after reset")
        return 1
    print(f"PASS: {len(watched)} control output bits known in all {samples} samples from "
          f"{KNOWN_FROM_NS[args.level]:.3f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["bench", "judge"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--netlists", default="build/checks/netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.action == "bench":
            write_bench(args)
            return 0
        return judge(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

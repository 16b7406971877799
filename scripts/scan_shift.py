import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, PARTITIONS, copy_netlist, declare, instance, module_ports, netlists

# Scan ports of the top: four chains per slice, then the crossbar's four, then
# the top's own chains.
SLICE_CHAINS = 4
XBAR_CHAINS = 4
WINDOW = 256   # compared cycles after the longest chain has filled


def chain_lengths(path):
    """{scan port index: length} from the stitcher's record; the flop names are skipped."""
    if not Path(path).is_file():
        raise CheckError(f"{path} does not exist")
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) clock (\w+) length (\d+)", line)
        if match:
            lengths[int(match[1])] = int(match[3])
        elif not re.fullmatch(r"  \S+", line):
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not lengths:
        raise CheckError(f"{path} lists no chain")
    return lengths


def expected_lengths(level, build):
    lengths = chain_lengths(Path(build) / level / "scan_chains.txt")
    if level == "quad_xbar":
        slice_lengths = chain_lengths(Path(build) / "order_slice" / "scan_chains.txt")
        xbar_lengths = chain_lengths(Path(build) / "xbar" / "scan_chains.txt")
        for copy in range(4):
            for chain in range(SLICE_CHAINS):
                lengths[copy * SLICE_CHAINS + chain] = slice_lengths[chain]
        for chain in range(XBAR_CHAINS):
            lengths[4 * SLICE_CHAINS + chain] = xbar_lengths[chain]
    return lengths


def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = netlists(args.level, args.stage, args.netlists)
    for source, module in zip(sources, [args.level] + PARTITIONS[args.level]):
        copy_netlist(source, out / f"{module}.v")
    ports = module_ports(out / f"{args.level}.v", args.level)
    names = {name: width for _, name, width in ports}
    chains = names.get("scan_in")
    if chains is None or names.get("scan_out") != chains:
        raise CheckError(f"{args.level} has no scan_in and scan_out of one width")
    lengths = expected_lengths(args.level, args.build)
    if sorted(lengths) != list(range(chains)):
        raise CheckError(f"the chain records give ports {sorted(lengths)}, the netlist has {chains}")
    (out / "expected.txt").write_text("".join(f"{chain} {lengths[chain]}\n" for chain in range(chains)))

    # Every functional input is held low, so only the shift path moves.
    clocks = [name for name in ("clk", "pclk") if name in names]
    values = {name: f"{width}'b0" for name, width in names.items()}
    values.update({"scan_en": "1'b1", "test_mode": "1'b1"})
    values.update({name: "1'b1" for name in ("rst_n", "presetn") if name in names})
    cycles = max(lengths.values()) + WINDOW
    rise = " ".join(f"{clock} = 1;" for clock in clocks)
    fall = " ".join(f"{clock} = 0;" for clock in clocks)
    trace = (out / "trace.txt").resolve()
    bench = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        *declare(ports, values),
        *instance(args.level, ports),
        "",
        f"  localparam CHAINS = {chains};",
        f"  localparam CYCLES = {cycles};",
        "  reg [31:0] pattern [0:CHAINS-1];",
        "  integer trace;",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  function [31:0] next_pattern(input [31:0] value);",
        "    reg [31:0] shifted;",
        "    begin",
        "      shifted = value ^ (value << 13);",
        "      shifted = shifted ^ (shifted >> 17);",
        "      next_pattern = shifted ^ (shifted << 5);",
        "    end",
        "  endfunction",
        "",
        "  // The output is sampled just ahead of each rising edge, so a chain of",
        "  // N flops shows its input N samples later.",
        "  initial begin",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      pattern[chain] = 32'h2545F491 + chain * 32'h9E3779B9;",
        f'    trace = $fopen("{trace}", "w");',
        "    if (trace == 0) $fatal(1, \"cannot write the trace\");",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        scan_in[chain] = pattern[chain][0];",
        "        pattern[chain] = next_pattern(pattern[chain]);",
        "      end",
        "      #4;",
        '      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);',
        f"      #1 {rise}",
        f"      #5 {fall}",
        "    end",
        '    $fdisplay(trace, "end %0d", CYCLES);',
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (out / "bench.sv").write_text("\n".join(bench) + "\n")
    print(f"{args.level}: {chains} chains, longest {max(lengths.values())} flops, {cycles} shift cycles")


def judge(args):
    out = Path(args.out)
    lengths = {}
    for line in (out / "expected.txt").read_text().splitlines():
        chain, length = map(int, line.split())
        lengths[chain] = length
    chains = len(lengths)
    trace = out / "trace.txt"
    if not trace.is_file():
        raise CheckError(f"{trace} was not written")
    inputs, outputs, ended = [], [], None
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        match = re.fullmatch(rf"(\d+) ([01]{{{chains}}}) ([01xXzZ]{{{chains}}})", line)
        end = re.fullmatch(r"end (\d+)", line)
        if match and ended is None and int(match[1]) == len(inputs):
            # The bench prints bit 0 last.
            inputs.append(match[2][::-1])
            outputs.append(match[3].lower()[::-1])
        elif end and ended is None:
            ended = int(end[1])
        else:
            raise CheckError(f"{trace}:{number}: unparsed line: {line!r}")
    if ended is None or ended != len(inputs):
        raise CheckError(f"{trace} ends early, after {len(inputs)} cycles")

    cycles = len(inputs)
    failures = 0
    print(f"{'chain':>5} {'expected':>8} {'measured':>8} {'mismatches':>10}")
    for chain in range(chains):
        sent = [int(bits[chain]) for bits in inputs]
        seen = [bits[chain] for bits in outputs]

        # A chain of N flops of SDFH, which has QN only, inverts N times.
        def mismatches(delay):
            flip = delay % 2
            return sum(seen[cycle] != str(sent[cycle - delay] ^ flip) for cycle in range(delay, cycles))

        def matches(delay):
            flip = delay % 2
            return all(seen[cycle] == str(sent[cycle - delay] ^ flip) for cycle in range(delay, cycles))

        expected = lengths[chain]
        if expected > cycles - WINDOW:
            raise CheckError(f"chain {chain} is longer than the shift")
        wrong = mismatches(expected)
        matching = [delay for delay in range(cycles - WINDOW + 1) if matches(delay)]
        measured = ",".join(map(str, matching)) if matching else "none"
        print(f"{chain:>5} {expected:>8} {measured:>8} {wrong:>10}")
        if wrong or matching != [expected]:
            failures += 1
    if failures:
        print(f"FAIL: {failures} of {chains} chains do not shift their pattern through the expected length")
        return 1
    print(f"PASS: {chains} chains shift {cycles} cycles, lengths as stitched")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["bench", "judge"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--build", default="build")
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

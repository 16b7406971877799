#!/usr/bin/env python3
"""Holds the hand-off read-back to the sign-off runs' figures.

For every stepping, level, mode and corner, the worst setup and hold slack
that the read-back timed from the hand-off files alone must agree with the
sign-off run's to 0.5 ps, and neither may be below zero. A missing file or
figure fails the comparison.
"""
import argparse
import json
import os
import re
import sys

STEPPINGS = {"s1": "", "s2": "_s2"}
LEVELS = ["order_slice", "xbar", "quad_xbar"]
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 0.5


def read_back(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.fullmatch(r"(setup|hold) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
            if not match:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            figures[match.group(1)] = float(match.group(2))
    for kind in ("setup", "hold"):
        if kind not in figures:
            raise ValueError(f"{path} gives no {kind} slack")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the hand-off's work folder")
    parser.add_argument("--signoff", required=True, help="the folder of the sign-off runs")
    parser.add_argument("--out", required=True, help="the table to write")
    args = parser.parse_args()

    rows = []
    faults = []
    for stepping, suffix in STEPPINGS.items():
        for level in LEVELS:
            config = level + suffix
            report = os.path.join(args.signoff, config, "report.json")
            try:
                with open(report) as stream:
                    figures = json.load(stream)["figures"]
            except (OSError, ValueError, KeyError) as error:
                faults.append(f"{report}: {error}")
                continue
            for mode in MODES:
                for corner, code in CORNERS.items():
                    path = os.path.join(args.work, stepping, level, f"readback_{mode}_{corner}.txt")
                    try:
                        back = read_back(path)
                    except (OSError, ValueError) as error:
                        faults.append(str(error))
                        continue
                    for kind in ("setup", "hold"):
                        key = f"{kind}_slack_{mode}_{code}_ns"
                        if not isinstance(figures.get(key), (int, float)):
                            faults.append(f"{report} gives no {key}")
                            continue
                        signed = figures[key] * 1000.0
                        difference = back[kind] - signed
                        verdict = "ok"
                        if abs(difference) > TOLERANCE_PS:
                            verdict = "OFF"
                            faults.append(f"{config} {mode} {corner} {kind}: read-back {back[kind]:.3f} ps, "
                                          f"sign-off {signed:.3f} ps")
                        if back[kind] < 0:
                            verdict = "NEGATIVE"
                            faults.append(f"{config} {mode} {corner} {kind}: read-back {back[kind]:.3f} ps is below zero")
                        rows.append((stepping, level, mode, corner, kind, signed, back[kind], difference, verdict))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(f"{'stepping':8} {'level':12} {'mode':6} {'corner':8} {'check':6} "
                     f"{'sign-off ps':>12} {'read-back ps':>13} {'difference':>11}  verdict\n")
        for stepping, level, mode, corner, kind, signed, back, difference, verdict in rows:
            stream.write(f"{stepping:8} {level:12} {mode:6} {corner:8} {kind:6} "
                         f"{signed:12.3f} {back:13.3f} {difference:11.3f}  {verdict}\n")
    expected = len(STEPPINGS) * len(LEVELS) * len(MODES) * len(CORNERS) * 2
    if len(rows) != expected and not faults:
        faults.append(f"{len(rows)} figures compared, not {expected}")
    worst = max((abs(row[7]) for row in rows), default=0.0)
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"FAIL: {len(faults)} faults in {len(rows)} figures, see {args.out}")
        return 1
    print(f"PASS: {len(rows)} figures of the read-back agree with sign-off, within {worst:.3f} ps, "
          f"none below zero, see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

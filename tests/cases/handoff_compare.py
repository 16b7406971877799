#!/usr/bin/env python3
"""Bad inputs for scripts/handoff_compare.py.

Writes read-backs and sign-off reports that agree, then copies of them with
one figure 0.6 ps off sign-off and one below zero in both. The comparison must
pass on the first and fail on the others for the reason made.
"""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "handoff_compare.py")
STEPPINGS = {"s1": "", "s2": "_s2"}
LEVELS = ["order_slice", "xbar", "quad_xbar"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def write_case(folder, change=None):
    for stepping, suffix in STEPPINGS.items():
        for level in LEVELS:
            figures = {}
            for mode in ("func", "shift"):
                for corner, code in CORNERS.items():
                    setup, hold = 40.0, 5.0
                    figures[f"setup_slack_{mode}_{code}_ns"] = setup / 1000.0
                    figures[f"hold_slack_{mode}_{code}_ns"] = hold / 1000.0
                    if change and change[:4] == (stepping, level, mode, corner):
                        setup, hold = change[4], change[5]
                        if change[6]:
                            figures[f"hold_slack_{mode}_{code}_ns"] = hold / 1000.0
                    work = os.path.join(folder, "work", stepping, level)
                    os.makedirs(work, exist_ok=True)
                    with open(os.path.join(work, f"readback_{mode}_{corner}.txt"), "w") as stream:
                        stream.write(f"setup {setup:.3f}\nhold {hold:.3f}\n")
            report = os.path.join(folder, "signoff", level + suffix)
            os.makedirs(report, exist_ok=True)
            with open(os.path.join(report, "report.json"), "w") as stream:
                json.dump({"figures": figures}, stream)


def run(folder):
    result = subprocess.run([sys.executable, "-B", SCRIPT, "--work", os.path.join(folder, "work"),
                             "--signoff", os.path.join(folder, "signoff"),
                             "--out", os.path.join(folder, "compare.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    base = sys.argv[1]
    cases = [
        ("agree", None, 0, "PASS: 72 figures"),
        ("hold_off", ("s2", "quad_xbar", "func", "fast", 40.0, 5.6, False), 1,
         "FAIL: quad_xbar_s2 func fast hold: read-back 5.600 ps, sign-off 5.000 ps"),
        ("hold_negative", ("s1", "xbar", "shift", "slow", 40.0, -0.2, True), 1,
         "FAIL: xbar shift slow hold: read-back -0.200 ps is below zero"),
    ]
    failed = 0
    for name, change, status, message in cases:
        folder = os.path.join(base, name)
        write_case(folder, change)
        code, output = run(folder)
        if code == status and message in output:
            print(f"PASS: the comparison gives '{message}' on {name}")
        else:
            print(f"FAIL: the comparison on {name} exited {code} with:\n{output}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

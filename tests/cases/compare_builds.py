#!/usr/bin/env python3
"""Bad inputs for scripts/compare_builds.py.

Writes two small build folders with the same files, then copies in which one
stage's database differs, one product is missing, and one hand-off file
differs. The comparison must pass on the first and fail on the others, naming
the file.
"""
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import compare_builds  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "compare_builds.py")


def write_build(folder):
    for stepping in ("s1", "s2"):
        for level in compare_builds.LEVELS:
            for name in compare_builds.products(level, stepping):
                path = os.path.join(folder, name)
                os.makedirs(os.path.dirname(path), exist_ok=True)
                with open(path, "w") as stream:
                    stream.write(f"{name}\n")
        for level in compare_builds.LEVELS:
            path = os.path.join(folder, "handoff", stepping, level, f"{level}_fast.spef")
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as stream:
                stream.write("*SPEF\n")


def run(a, b):
    result = subprocess.run([sys.executable, "-B", SCRIPT, a, b], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    base = sys.argv[1]
    shutil.rmtree(base, ignore_errors=True)
    a = os.path.join(base, "a")
    write_build(a)

    def equal_copy(name):
        folder = os.path.join(base, name)
        shutil.copytree(a, folder)
        return folder

    equal = equal_copy("equal")
    stage = equal_copy("stage")
    with open(os.path.join(stage, "xbar", "4_global_place.odb"), "a") as stream:
        stream.write("moved\n")
    with open(os.path.join(stage, "xbar", "final.gds"), "a") as stream:
        stream.write("moved\n")
    missing = equal_copy("missing")
    os.remove(os.path.join(missing, "s2", "quad_xbar", "final.spef"))
    handoff = equal_copy("handoff")
    with open(os.path.join(handoff, "handoff", "s2", "order_slice", "order_slice_fast.spef"), "a") as stream:
        stream.write("*D_NET x 1\n")

    cases = [
        ("equal", equal, 0, "0 failed"),
        ("stage", stage, 1, "FAIL xbar s1: 20 of 22 equal, first difference xbar/4_global_place.odb"),
        ("missing", missing, 1, "FAIL quad_xbar s2: missing 1 files: "),
        ("handoff", handoff, 1, "FAIL hand-off: 5 of 6 equal, first difference "
                                "handoff/s2/order_slice/order_slice_fast.spef"),
    ]
    failed = 0
    for name, folder, want_code, want_text in cases:
        code, text = run(a, folder)
        ok = code == want_code and want_text in text
        print(f"{'PASS' if ok else 'FAIL'} case {name}: exit {code}")
        if not ok:
            print(text)
            failed += 1
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

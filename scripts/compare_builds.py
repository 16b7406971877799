#!/usr/bin/env python3
"""Compares two build folders of the same commit byte for byte.

For each level and stepping it walks the products in flow order: the
synthesized netlist and its SDC, every stage's database of the first
stepping, the finished layout (database, DEF, netlist, SPEF, GDS), the
timing views and the abstract; for the second stepping the ECO's finished
layout and views; and every file of the hand-off. It names the first product
that differs at each level and stepping. A product missing from either folder
fails the comparison, as does any difference.

Usage: compare_builds.py BUILD_A BUILD_B [--out FILE]
"""
import argparse
import hashlib
import os
import sys

LEVELS = ["order_slice", "xbar", "quad_xbar"]
CORNERS = ["slow", "typical", "fast"]
STAGES = ["1_floorplan", "2_pdn", "3_scan_swap", "4_global_place", "5_scan_stitch",
          "6_detail_place", "7_cts", "8_global_route", "9_detail_route", "9_post_route"]
FINISHED = ["final.odb", "final.def", "final.v", "final.spef", "final.gds"]


def views(level):
    return [f"views/{level}_{corner}.lib" for corner in CORNERS] + [f"views/{level}.lef"]


def products(level, stepping):
    """Paths under the build folder, in the order the flow makes them."""
    if stepping == "s1":
        names = [f"synth/{level}.v", f"synth/{level}_func.sdc", f"synth/{level}_shift.sdc"]
        names += [f"{stage}.odb" for stage in STAGES]
        names += FINISHED + views(level)
        return [os.path.join(level, name) for name in names]
    return [os.path.join("s2", level, name) for name in FINISHED + views(level)]


def handoff_files(root):
    """Every file of the hand-off's steppings, the read-back's work folder aside."""
    found = set()
    top = os.path.join(root, "handoff")
    for stepping in ("s1", "s2"):
        base = os.path.join(top, stepping)
        for folder, _, files in os.walk(base):
            for name in files:
                found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def compare(root_a, root_b, names):
    """Returns (equal count, first difference or None, missing list)."""
    equal, first, missing = 0, None, []
    for name in names:
        path_a, path_b = os.path.join(root_a, name), os.path.join(root_b, name)
        absent = [p for p in (path_a, path_b) if not os.path.isfile(p)]
        if absent:
            missing.extend(absent)
            continue
        if digest(path_a) == digest(path_b):
            equal += 1
        elif first is None:
            first = name
    return equal, first, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines, failed = [], 0
    groups = [(f"{level} {stepping}", products(level, stepping))
              for stepping in ("s1", "s2") for level in LEVELS]
    hand_a, hand_b = handoff_files(args.build_a), handoff_files(args.build_b)
    groups.append(("hand-off", sorted(hand_a | hand_b)))
    for label, names in groups:
        equal, first, missing = compare(args.build_a, args.build_b, names)
        if not names:
            lines.append(f"FAIL {label}: no files")
            failed += 1
        elif missing:
            shown = ", ".join(missing[:3]) + (f" and {len(missing) - 3} more" if len(missing) > 3 else "")
            lines.append(f"FAIL {label}: missing {len(missing)} files: {shown}")
            failed += 1
        elif first:
            lines.append(f"FAIL {label}: {equal} of {len(names)} equal, first difference {first}")
            failed += 1
        else:
            lines.append(f"PASS {label}: {len(names)} files equal byte for byte")
    lines.append(f"{failed} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

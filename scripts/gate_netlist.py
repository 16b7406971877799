import re
from pathlib import Path

# The partitions' netlists are linked under the top, so that its simulation
# runs through their logic and scan chains.
PARTITIONS = {"quad_xbar": ["order_slice", "xbar"], "order_slice": [], "xbar": []}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
CELL = re.compile(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(?:L|SL)(\s)")


class CheckError(Exception):
    pass


def module_ports(path, module):
    """The ports of a module as (direction, name, width), in declaration order."""
    if not Path(path).is_file():
        raise CheckError(f"{path} does not exist")
    ports = []
    state = "before"
    for line in Path(path).read_text().splitlines():
        if state == "before":
            if re.match(rf"^module\s+{re.escape(module)}\s*\(", line):
                state = "header"
        if state == "header":
            if line.rstrip().endswith(");"):
                state = "body"
            continue
        if state != "body":
            continue
        match = DECLARATION.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            if msb is not None and int(lsb) != 0:
                raise CheckError(f"{path}: port {name} does not count from bit 0")
            ports.append((direction, name, int(msb) + 1 if msb is not None else 1))
        elif line.strip():
            break
    if not ports:
        raise CheckError(f"{path}: module {module} has no port declarations")
    return ports


def copy_netlist(source, target):
    """A copy of a netlist with every cell on the RVT models.

    The kit ships behavioural models for RVT only, and the LVT and SLVT cells
    have the same function under the same names with another suffix.
    """
    if not Path(source).is_file():
        raise CheckError(f"{source} does not exist")
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        lines.append(CELL.sub(r"\1R\2", line))
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(lines))


def netlists(level, stage, folder):
    """The netlists that a level's simulation reads: its own, then its partitions'."""
    return [Path(folder) / name / f"{stage}.v" for name in [level] + PARTITIONS[level]]


def declare(ports, values):
    """Bench declarations: a reg for each input, with its first value, and a wire for each output."""
    lines = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = values.get(name, f"{width}'bx")
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    return lines


def instance(module, ports):
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    return [f"  {module} dut (", connections, "  );"]

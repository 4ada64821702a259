#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_cells.py: synthesized cell counts per top-level unit
# ------------------------------------------------------------------

# usage: python3 scripts/unit_cells.py [NETLIST.v]

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DEFAULT_NETLIST = "build/whinchat_hdr/synth/1_synth.v"
GLUE = "top-level glue"
RESETS = "reset synchronizers"

UNIT_ORDER = [
    "u_pix_rx",
    "u_line_store",
    "u_merge_lane0",
    "u_merge_lane1",
    "u_compander0",
    "u_compander1",
    "u_knee_table",
    "u_tile_encoder",
    "u_write_master",
    "u_reg_file",
    RESETS,
    GLUE,
]
RESET_INSTANCES = {"u_core_reset", "u_cfg_reset", "u_core_reset_cfg"}

# output pins of the kit's cells and SRAMs, every other pin is an input
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[(\d+)(?::(\d+))?\])?")


def fail(message):
    print(f"FAIL unit_cells: {message}")
    sys.exit(1)


def nets_of(expression):
    nets = []
    for match in NET.finditer(expression):
        name, select, high, low = match.groups()
        name = name.lstrip("\\")
        if select is None:
            nets.append(name)
        elif low is None:
            nets.append(f"{name}[{high}]")
        else:
            step = 1 if int(low) >= int(high) else -1
            nets.extend(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
    return nets


def unit_of(identifier):
    if identifier.startswith("$") or "." not in identifier:
        return None
    unit = identifier.split(".", 1)[0]
    return RESETS if unit in RESET_INSTANCES else unit


def read_cells(path):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) > 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")

    cells = []
    for cell_type, name, body in INSTANCE.findall(text):
        if cell_type in KEYWORDS:
            continue
        outputs = []
        inputs = []
        for pin, expression in PIN.findall(body):
            (outputs if pin in OUTPUT_PINS else inputs).extend(nets_of(expression))
        cells.append({"type": cell_type, "name": name.lstrip("\\"), "outputs": outputs, "inputs": inputs})
    return cells


def attribute(cells):
    units = [None] * len(cells)
    loads = defaultdict(list)

    # names first
    for index, cell in enumerate(cells):
        for net in cell["inputs"]:
            loads[net].append(index)
        units[index] = unit_of(cell["name"])
        if units[index] is None:
            units[index] = next((unit_of(net) for net in cell["outputs"] if unit_of(net)), None)

    # Yosys names only flops, gates and macros by hierarchy. Every other cell
    # goes to the unit that most of its loads belong to, so a cone of logic
    # counts with the registers that it feeds.
    state = [0] * len(cells)
    for start in range(len(cells)):
        if units[start] is not None or state[start]:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if state[index] == 0:
                state[index] = 1
                for net in cells[index]["outputs"]:
                    for load in loads[net]:
                        if units[load] is None and state[load] == 0:
                            stack.append(load)
                continue
            stack.pop()
            if state[index] == 2:
                continue
            votes = Counter(units[load] for net in cells[index]["outputs"] for load in loads[net])
            votes.pop(None, None)
            if votes:
                units[index] = min(votes, key=lambda unit: (-votes[unit], unit))
            else:
                units[index] = GLUE
            state[index] = 2
    return units


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else DEFAULT_NETLIST)
    if not path.is_file():
        fail(f"no netlist at {path}")
    try:
        cells = read_cells(path)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not cells:
        fail(f"no cell instance in {path}")

    units = attribute(cells)

    # counts per unit
    total = Counter()
    plain = Counter()
    flops = Counter()
    macros = Counter()
    for cell, unit in zip(cells, units):
        cell_type = cell["type"]
        if cell_type.startswith("RM_IHPSG13_"):
            macros[unit] += 1
            continue
        total[unit] += 1
        if not re.match(r"sg13g2_(buf_|tie)", cell_type):
            plain[unit] += 1
        if re.match(r"sg13g2_\w*df", cell_type):
            flops[unit] += 1
    if not total:
        fail(f"no standard cell in {path}")

    # table
    rows = [unit for unit in UNIT_ORDER if unit in total or unit in macros]
    rows += sorted(unit for unit in set(total) | set(macros) if unit not in UNIT_ORDER)
    cell_sum = sum(total.values())
    lines = [
        (unit, total[unit], plain[unit], flops[unit], f"{100.0 * total[unit] / cell_sum:.1f}%", macros[unit] or "")
        for unit in rows
    ]
    footer = ("Total", cell_sum, sum(plain.values()), sum(flops.values()), "100.0%", sum(macros.values()))
    header = ("Unit", "Cells", "Without buffers and ties", "Flops", "Share", "SRAM macros")

    def text(value):
        return f"{value:,}" if isinstance(value, int) else value

    widths = [max(len(text(line[column])) for line in [header, footer] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def row(values):
        fields = [text(values[0]).ljust(widths[0])]
        fields += [text(value).rjust(width) for value, width in zip(values[1:], widths[1:])]
        return "  ".join(fields).rstrip()

    print(rule)
    print(row(header))
    print(rule)
    for line in lines:
        print(row(line))
    print(rule)
    print(row(footer))
    print(rule)


if __name__ == "__main__":
    main()

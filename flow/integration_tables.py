#!/usr/bin/env python3
"""Tables of the integration notes from the final database, the traced scan chains and a sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path

INTERFACES = [
    ("wb_", "written bits"),
    ("smp_", "samples"),
    ("gr_", "grade records"),
    ("clk_", "clocks and resets"),
    ("rst_", "clocks and resets"),
    ("scan_", "scan"),
    ("h", "AHB-Lite"),
]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
CLOCKS = ["clk_sample", "clk_fabric"]
MODES = ["func", "shift"]
CHAIN_LINE = re.compile(r"^chain\s+(\d+): (\d+) flops, \d+ inversions, (\d+) reset by rst_sample_n, (\d+) by rst_fabric_n")


class TableError(Exception):
    pass


def interface(name):
    for prefix, label in INTERFACES:
        if name.startswith(prefix):
            return label
    raise TableError(f"port {name} belongs to no interface")


def table(header, rows, wrap=None):
    """A reStructuredText simple table; column wrap breaks at commas onto continuation lines."""
    lines_of_rows = []
    for row in rows:
        cells = [str(cell) for cell in row]
        pieces = [cells]
        if wrap is not None and len(cells[wrap]) > 72:
            parts, line = [], ""
            for word in cells[wrap].split(", "):
                if line and len(line) + len(word) > 70:
                    parts.append(line + ",")
                    line = word
                else:
                    line = f"{line}, {word}" if line else word
            parts.append(line)
            pieces = [cells[:wrap] + [parts[0]] + cells[wrap + 1:]]
            pieces += [[""] * wrap + [part] + [""] * (len(cells) - wrap - 1) for part in parts[1:]]
        lines_of_rows.append(pieces)
    every = [header] + [piece for pieces in lines_of_rows for piece in pieces]
    widths = [max(len(str(cell)) for cell in column) for column in zip(*every)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(piece, widths)).rstrip()
              for pieces in lines_of_rows for piece in pieces]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def um(value):
    return f"{value:,.2f}"


def bus_ranges(names):
    """Names in their order along the edge, with consecutive bits of one bus as a range."""
    groups = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and bit is not None and groups[-1][0] == base and groups[-1][2] is not None:
            first, last = groups[-1][1], groups[-1][2]
            step = bit - last
            if abs(step) == 1 and (first == last or (step > 0) == (last > first)):
                groups[-1][2] = bit
                continue
        groups.append([base, bit, bit])
    text = []
    for base, first, last in groups:
        if first is None:
            text.append(f"``{base}``")
        elif first == last:
            text.append(f"``{base}[{first}]``")
        else:
            text.append(f"``{base}[{first}:{last}]``")
    return ", ".join(text)


def read_facts(path):
    facts = {"pins": [], "supply": [], "macros": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "die" and len(fields) == 3:
            facts["die"] = tuple(map(float, fields[1:]))
        elif kind == "core" and len(fields) == 5:
            facts["core"] = tuple(map(float, fields[1:]))
        elif kind == "pin" and len(fields) == 7:
            facts["pins"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
        elif kind == "supply" and len(fields) == 7:
            facts["supply"].append((fields[1], fields[2], *map(float, fields[3:])))
        elif kind == "macro" and len(fields) == 6:
            facts["macros"].append((fields[1].replace("\\", ""), fields[2], float(fields[3]), float(fields[4]), fields[5]))
        else:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
    for key in ("die", "core"):
        if key not in facts:
            raise TableError(f"{path} has no {key}")
    if not facts["pins"] or not facts["supply"] or not facts["macros"]:
        raise TableError(f"{path} lacks pins, supply shapes or macros")
    return facts


def outline(facts):
    width, height = facts["die"]
    core = facts["core"]
    rows = [
        ("Die", f"{um(width)} x {um(height)}", "(0.00, 0.00)"),
        ("Core", f"{um(core[2] - core[0])} x {um(core[3] - core[1])}", f"({um(core[0])}, {um(core[1])})"),
    ]
    text = table(("Area", "Size (um)", "Lower left (um)"), rows)
    rows = [(f"``{name}``", f"``{master}``", f"({um(x)}, {um(y)})", orient)
            for name, master, x, y, orient in sorted(facts["macros"], key=lambda macro: (macro[2], -macro[3]))]
    return text + "\n" + table(("Instance", "Macro", "Lower left (um)", "Orientation"), rows)


def pins(facts):
    rows = []
    for edge in ("north", "south", "west", "east"):
        on_edge = [pin for pin in facts["pins"] if pin[2] == edge]
        if not on_edge:
            rows.append((edge, "none", "", "", "", ""))
            continue
        along = 4 if edge in ("north", "south") else 5
        # West and east read from north to south, north and south from west to east.
        on_edge.sort(key=lambda pin: pin[along] if along == 4 else -pin[along])
        # A new run starts at another interface or layer, or at a gap of more than four pitches.
        steps = sorted(abs(b[along] - a[along]) for a, b in zip(on_edge, on_edge[1:]))
        usual = steps[len(steps) // 2] if steps else 0
        runs = []
        for pin in on_edge:
            last = runs[-1] if runs else None
            if last and interface(pin[0]) == interface(last[-1][0]) and pin[3] == last[-1][3] \
                    and abs(pin[along] - last[-1][along]) <= 4 * usual:
                last.append(pin)
            else:
                runs.append([pin])
        for run in runs:
            steps = sorted(round(abs(b[along] - a[along]), 3) for a, b in zip(run, run[1:]))
            pitch = f"{steps[len(steps) // 2]:.2f}" if steps else ""
            rows.append((edge, f"{interface(run[0][0])}: {bus_ranges([pin[0] for pin in run])}", run[0][3],
                         len(run), f"{um(run[0][along])} to {um(run[-1][along])}" if len(run) > 1 else um(run[0][along]),
                         pitch))
    header = ("Edge", "Pins, in order", "Layer", "Count", "Position (um)", "Pitch (um)")
    return table(header, rows, wrap=1)


def supply(facts):
    rows = []
    for net in sorted({shape[0] for shape in facts["supply"]}):
        shapes = sorted((shape for shape in facts["supply"] if shape[0] == net), key=lambda shape: shape[2])
        layers = sorted({shape[1] for shape in shapes})
        widths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        steps = sorted(round(b[2] - a[2], 3) for a, b in zip(shapes, shapes[1:]))
        rows.append((net, ", ".join(layers), len(shapes), ", ".join(f"{width:.2f}" for width in widths),
                     f"{steps[len(steps) // 2]:.2f}" if steps else "", f"{um(shapes[0][2])} to {um(shapes[-1][4])}",
                     f"{um(min(s[3] for s in shapes))} to {um(max(s[5] for s in shapes))}"))
    header = ("Net", "Layer", "Stripes", "Width (um)", "Pitch (um)", "x span (um)", "y span (um)")
    return table(header, rows)


def chains(path):
    found = []
    for line in path.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            chain, flops, sample, fabric = map(int, match.groups())
            if sample and fabric or not (sample or fabric):
                raise TableError(f"chain {chain} has {sample} flops on rst_sample_n and {fabric} on rst_fabric_n")
            found.append((chain, flops, "sample" if sample else "fabric"))
    if not found:
        raise TableError(f"{path} lists no chain")
    if [chain for chain, _, _ in found] != list(range(len(found))):
        raise TableError(f"{path} does not list chains 0 to {len(found) - 1} in order")
    rows = []
    for chain, flops, domain in found:
        if rows and rows[-1][1] == flops and rows[-1][2] == domain:
            rows[-1][0][1] = chain
        else:
            rows.append([[chain, chain], flops, domain])
    lines = [(f"{first}" if first == last else f"{first} to {last}", domain, flops, (last - first + 1) * flops)
             for (first, last), flops, domain in rows]
    lines.append(("all", "", "", sum(flops for _, flops, _ in found)))
    return table(("Chains", "Domain", "Flops each", "Flops"), lines)


def figure(report, key):
    if key not in report["figures"]:
        raise TableError(f"the sign-off report has no figure {key}")
    return report["figures"][key]


def clocks(report):
    rows = []
    for clock in CLOCKS:
        rows.append((f"``{clock}``", *(f"{figure(report, f'clock_arrival_{clock}_func_{name}_ns'):.3f}" for _, name in CORNERS)))
    return table(("Clock", *(f"{label} (ns)" for label, _ in CORNERS)), rows)


def slacks(report):
    rows = []
    for mode in MODES:
        for label, name in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{name}_ns")
            hold = figure(report, f"hold_slack_{mode}_{name}_ns")
            rows.append((f"``{mode}``", label, f"{setup:.3f}", f"{hold:.3f}"))
    return table(("Mode", "Corner", "Setup slack (ns)", "Hold slack (ns)"), rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="trace log of sim/scan_chains.py")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="the run that made the database, as the tables name it")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        facts = read_facts(arguments.facts)
        report = json.loads(arguments.signoff.read_text())
        tables = {
            "outline": (outline(facts), "final database"),
            "pins": (pins(facts), "final database"),
            "supply": (supply(facts), "final database"),
            "chains": (chains(arguments.chains), "chains traced in the final netlist"),
            "clocks": (clocks(report), "sign-off report"),
            "slacks": (slacks(report), "sign-off report"),
        }
    except (TableError, OSError, ValueError) as error:
        print(f"FAIL integration tables: {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, (text, source) in tables.items():
        header = f".. Generated by flow/integration_tables.py from the {source} of {arguments.run}; do not edit.\n\n"
        (arguments.out / f"{name}.rst").write_text(header + text)
        print(f"wrote {arguments.out / name}.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())

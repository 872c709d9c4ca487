#!/usr/bin/env python3
"""Compare the timing of the stand-alone constraints with the project's, mode by mode and corner by corner."""

import argparse
import sys
from pathlib import Path


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"FAIL no slack table {path}")
    figures = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("worst", "tns", "violations") and len(fields) == 3:
            figures[f"{fields[0]} {fields[1]}"] = float(fields[2])
        elif fields[0] == "port" and len(fields) == 4:
            ports[(fields[3], fields[1])] = None if fields[2] == "none" else float(fields[2])
        else:
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line}'")
    if len(figures) != 5 or not ports:
        raise SystemExit(f"FAIL {path} is incomplete")
    return figures, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("pairs", nargs="+", help="MODE_CORNER")
    parser.add_argument("--against", default="standalone", help="stem of the tables to compare with project_*")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps / 1000

    failures = 0
    print(f"{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'setup':>9} {'hold':>9} {'ports':>6} {'worst port':>10}")
    print(f"{'':6} {'':6} {'project':>9} {'project':>9} {'diff ps':>9} {'diff ps':>9} {'':>6} {'diff ps':>10}")
    for pair in arguments.pairs:
        mode, corner = pair.split("_")
        project, project_ports = read_table(arguments.folder / f"project_{pair}.tsv")
        other, other_ports = read_table(arguments.folder / f"{arguments.against}_{pair}.tsv")
        messages = []
        for key, value in project.items():
            difference = other[key] - value
            limit = tolerance
            if key.startswith("violations"):
                limit = 0
            elif key.startswith("tns"):
                limit = tolerance * max(1, project["violations max"])
            if abs(difference) > limit:
                messages.append(f"{key} {value:.4f} against {other[key]:.4f}")
        if set(project_ports) != set(other_ports):
            messages.append(f"port lists differ: {sorted(set(project_ports) ^ set(other_ports))[:5]}")
        worst_port = 0.0
        for key in sorted(set(project_ports) & set(other_ports)):
            first, second = project_ports[key], other_ports[key]
            if (first is None) != (second is None):
                messages.append(f"port {key[0]} {key[1]}: {first} against {second}")
                continue
            if first is None:
                continue
            worst_port = max(worst_port, abs(second - first))
            if abs(second - first) > tolerance:
                messages.append(f"port {key[0]} {key[1]}: {first:.4f} against {second:.4f}")
        setup = other["worst max"] - project["worst max"]
        hold = other["worst min"] - project["worst min"]
        print(f"{mode:6} {corner:6} {project['worst max']:9.3f} {project['worst min']:9.3f} {setup * 1000:9.1f} "
              f"{hold * 1000:9.1f} {len(project_ports) // 2:6} {worst_port * 1000:10.1f}")
        for message in messages:
            print(f"FAIL {mode} {corner}: {message}")
        failures += len(messages)

    if failures:
        print(f"FAIL {failures} differences beyond {arguments.tolerance_ps:g} ps")
        return 1
    print(f"PASS every mode and corner within {arguments.tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Antenna rule on the GDS, counting a driver or diode only from the metal that joins it.

    antenna_strict.py GDS TOPCELL OUTDIR [--threads N]

The kit's antenna deck (its KLayout rule deck antenna.drc) sums, for each gate and each layer,
the ratio of the metal that joins the gate up to that layer over the gate's area. It drops the
rule for the whole net once any diffusion of more than 0.16 um2 (a driver or a diode) is on the
net, at whatever layer it joins. An SRAM's driver joins a net only through the SRAM's pin layer
and above, and a standard cell's driver may join an SRAM input only through a higher metal, so
the kit's deck passes gates that the charge of a lower layer still reaches. This script writes,
at run time, a copy of the kit's deck in which a layer's ratio counts as 0 only where a
diffusion joins the gate's net at that layer or below, and the rule holds for every gate
(without the diode's relief), runs it on the GDS, the SRAMs' own metal and gates included, and
reads its report.

It fails on any marker of the copy, except a cumulative metal ratio (Ant.b) over the kit's limit
of 200 and up to STAND, which is listed as standing (the allowance that came with this stricter
count; no figure of the kit's gives it). It also fails if the kit's
deck no longer has the lines that the copy changes, if KLayout fails or times out, or if the
report lacks a rule or holds a marker it cannot read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

STAND = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck's property holding each rule's cumulative ratio
METAL_RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                "sum_m1_tm1", "sum_m1_tm2"]))
VIA_RATIO = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1",
                            "sum_v1_tv2"]))
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + m for m in METALS]
         + ["Ant.e_" + m for m in METALS] + ["Ant.d_" + v for v in VIAS] + ["Ant.f_" + v for v in VIAS])
# Each change to the kit's deck: pattern, replacement, and how often the pattern must match
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)
TIME_OUT_S = 4 * 3600


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def write_deck(kit_dir, path):
    with open(os.path.join(kit_dir, "antenna.drc")) as deck:
        text = deck.read()
    for pattern, replacement, count in CHANGES:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            fail(f"the kit's antenna deck has {made} matches of '{pattern}', not {count}: "
                 "its copy cannot be written")
    text, made = SCRIPT_DIR.subn(f"script_dir = '{kit_dir}'", text)
    if made != 1:
        fail(f"the kit's antenna deck sets script_dir {made} times, not once")
    with open(path, "w") as deck:
        deck.write("# Written by flow/antenna_strict.py from the kit's antenna deck; do not edit\n")
        deck.write(text)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report has no rule {', '.join(missing)}")
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") and polygon is None:
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                if not points:
                    fail(f"unreadable polygon in the report: {text}")
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                polygon = (min(xs), min(ys), max(xs), max(ys))
        if rule not in RULES:
            fail(f"a marker of an unknown rule '{rule}'")
        ratio = None
        if rule.startswith("Ant.b_"):
            ratio = values.get(METAL_RATIO[rule[6:]])
        elif rule.startswith("Ant.d_"):
            ratio = values.get(VIA_RATIO[rule[6:]])
        if (rule[:6] in ("Ant.b_", "Ant.d_") and ratio is None) or polygon is None:
            fail(f"a marker of {rule} in {cell} without its ratio or its place")
        markers.append((rule, cell, polygon, ratio))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    summary = os.path.join(args.out, "summary.txt")
    for old in (report, summary):
        if os.path.exists(old):
            os.remove(old)
    write_deck(kit_dir, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish in {TIME_OUT_S} s (log {log})")
    with open(log) as out:
        text = out.read()
    if status != 0:
        fail(f"KLayout exited {status} (log {log})")
    if "Executing rule Ant.i" not in text:
        fail(f"KLayout's log does not reach the deck's last rule (log {log})")

    markers = read_report(report)
    lines = [f"Antenna rule with drivers and diodes counted only from the metal that joins them: "
             f"{args.gds} ({args.top})",
             f"limit 200 (cumulative metal), 20 (cumulative via); a metal ratio up to {STAND:.0f} stands"]
    failing = 0
    standing = 0
    for rule, cell, (x1, y1, x2, y2), ratio in sorted(markers, key=lambda m: (m[2], m[0])):
        if rule.startswith("Ant.b_") and ratio <= STAND:
            verdict = "stands"
            standing += 1
        else:
            verdict = "FAIL"
            failing += 1
        figure = f"ratio {ratio:.1f}" if ratio is not None else "marker"
        lines.append(f"{verdict:6s} {rule:16s} {figure:14s} gate at ({x1:.2f}, {y1:.2f})-({x2:.2f}, {y2:.2f}) in {cell}")
    gates = len({m[2] for m in markers})
    lines.append(f"{len(markers)} markers on {gates} gates: {failing} fail, {standing} stand")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failing:
        fail(f"{failing} markers over the rule (summary {summary})")
    print("antenna_strict: PASS")


if __name__ == "__main__":
    main()

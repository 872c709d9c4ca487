#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule\b", re.S | re.M)
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
MAX_LENGTH = 400
RESET_PORTS = ("rst_sample_n", "rst_fabric_n")


class TraceError(Exception):
    pass


def output_pins(model_files):
    pins = {}
    for path in model_files:
        for name, body in MODULE.findall(Path(path).read_text()):
            pins[name] = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
    return pins


def read_netlist(path, outputs):
    text = Path(path).read_text()
    top = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if top is None:
        raise TraceError(f"{path} holds no module")
    body = top.group(3)
    ports = {"input": set(), "output": set()}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports[direction].update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports[direction].add(name)

    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        if master not in outputs:
            raise TraceError(f"no cell model for {master} ({name})")
        connections = {pin: net for pin, net in CONNECTION.findall(pins) if net}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs[master]:
                if net in drivers:
                    raise TraceError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return ports, cells, drivers


class Netlist:
    def __init__(self, path, model_files):
        ports, self.cells, self.drivers = read_netlist(path, output_pins(model_files))
        self.inputs = ports["input"]
        self.chains = sum(1 for name in ports["output"] if name.startswith("scan_out["))

    def source(self, net):
        """Follow a net back through buffers and inverters: (kind, name, pin, inversions)."""
        inversions = 0
        for _ in range(64):
            if net in self.inputs:
                return "port", net, None, inversions
            if net not in self.drivers:
                return "undriven", net, None, inversions
            name, pin = self.drivers[net]
            master, connections = self.cells[name]
            match = PASS_CELL.match(master)
            if not match:
                return "cell", name, pin, inversions
            if match.group(1) == "inv":
                inversions += 1
            net = connections["A"]
        raise TraceError(f"buffer loop behind {net}")

    def describe(self, kind, name, pin):
        if kind == "cell":
            return f"{self.cells[name][0]} {name} pin {pin}"
        return f"{kind} {name}"

    def is_scan_mode(self, net):
        kind, name, _, inversions = self.source(net)
        return kind == "port" and name == "scan_mode" and inversions % 2 == 0

    def reset_class(self, flop):
        """Reset of a flop in shift mode: 0 never, 1 rst_sample_n, 2 rst_fabric_n."""
        net = self.cells[flop][1].get("RESET_B")
        inversions = 0
        for _ in range(8):
            kind, name, pin, more = self.source(net)
            inversions += more
            if kind == "port" and name in RESET_PORTS and inversions % 2 == 0:
                return RESET_PORTS.index(name) + 1
            if kind == "cell" and self.cells[name][0].startswith("sg13g2_tiehi") and inversions % 2 == 0:
                return 0
            # The reset synchronizers' bypass selects the port when scan_mode is 1.
            if kind == "cell" and self.cells[name][0].startswith("sg13g2_mux2") \
                    and self.is_scan_mode(self.cells[name][1]["S"]):
                net = self.cells[name][1]["A1"]
                continue
            raise TraceError(f"reset of {flop} comes from {self.describe(kind, name, pin)}, "
                             "not from a reset port or a tie cell")
        raise TraceError(f"reset of {flop} passes too many multiplexers")

    def chain(self, index):
        port_net = f"scan_out[{index}]"
        kind, gate, pin, inversions = self.source(port_net)
        if kind != "cell" or not self.cells[gate][0].startswith("sg13g2_and2"):
            raise TraceError(f"scan_out[{index}] is driven by {self.describe(kind, gate, pin)}, not by an AND gate")
        connections = self.cells[gate][1]
        tails = [connections[p] for p in ("A", "B") if not self.is_scan_mode(connections[p])]
        if len(tails) != 1:
            raise TraceError(f"the gate {gate} of scan_out[{index}] has no scan_mode input")

        flops = []
        net = tails[0]
        while True:
            kind, name, pin, more = self.source(net)
            inversions += more
            if kind == "port" and name == f"scan_in[{index}]":
                break
            if kind != "cell" or pin != "Q" or "SCD" not in self.cells[name][1]:
                where = f"scan flop {flops[-1]}" if flops else f"scan_out[{index}]"
                raise TraceError(f"chain {index} is broken: {where} is fed by {self.describe(kind, name, pin)}")
            if name in flops:
                raise TraceError(f"chain {index} loops at {name}")
            flops.append(name)
            if len(flops) > MAX_LENGTH:
                raise TraceError(f"chain {index} is longer than {MAX_LENGTH} flops")
            net = self.cells[name][1]["SCD"]
        flops.reverse()
        return flops, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models that give the output pins")
    parser.add_argument("--out", required=True, help="folder for the bench's chain files")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.models)
        # a spare flop joins a chain only when a metal change puts it to use
        spare_flops = {name for name, (_, pins) in netlist.cells.items()
                       if "SCD" in pins and name.startswith("spare_")}
        scan_flops = {name for name, (_, pins) in netlist.cells.items() if "SCD" in pins} - spare_flops
        lengths = []
        resets = []
        seen = set()
        if netlist.chains == 0:
            raise TraceError("the netlist has no scan_out port")
        for index in range(netlist.chains):
            flops, inversions = netlist.chain(index)
            if seen & set(flops):
                raise TraceError(f"chain {index} shares flops with an earlier chain")
            seen.update(flops)
            classes = [netlist.reset_class(flop) for flop in flops]
            lengths.append(len(flops))
            resets.append(classes + [0] * (MAX_LENGTH - len(flops)))
            print(f"chain {index:2d}: {len(flops):3d} flops, {inversions} inversions, "
                  f"{classes.count(1)} reset by rst_sample_n, {classes.count(2)} by rst_fabric_n, "
                  f"{classes.count(0)} without reset")
        missing = scan_flops - seen
        if missing:
            raise TraceError(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    except TraceError as error:
        print(f"FAIL scan trace: {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_lengths.hex").write_text("".join(f"{length:03x}\n" for length in lengths))
    (out / "scan_resets.hex").write_text("".join(f"{value:x}\n" for row in resets for value in row))
    print(f"{len(seen)} scan flops in {netlist.chains} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(spare_flops - seen)} spare flops on none")
    return 0


if __name__ == "__main__":
    sys.exit(main())

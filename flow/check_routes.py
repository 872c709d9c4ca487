# Connectivity of the routed clock nets
#
# Run 12's routed ECO left 16 double-width clock trunk and spine nets in pieces, although the
# detailed router reported no violation: its incremental pass had dropped parts of their
# wires. This check reads the database's wires shape by shape and fails on any clock net
# (and any net with a non-default rule) whose pins and wires do not form one connected piece.
#
# Shapes join where they overlap or touch on one routing layer, a via joins its layers, and a
# pin joins the wires that meet one of its own shapes on that layer. Usage:
#   openroad -python -exit flow/check_routes.py DATABASE [REPORT]

import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
report_path = sys.argv[2] if len(sys.argv) > 2 else None


class Pieces:
    """Union-find over shape indices"""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_pieces(net):
    """Returns (pieces, names of pins in pieces apart from the first pin's), or None if no wire"""
    wire = net.getWire()
    if wire is None:
        return None
    pieces = Pieces()
    shapes = []  # (layer name, box, index)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    via = item.getVia()
                box = item.getBox()
                origin_box = via.getBBox()
                dx = box.xMin() - origin_box.xMin()
                dy = box.yMin() - origin_box.yMin()
                index = pieces.add()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    shapes.append((layer.getName(), (via_box.xMin() + dx, via_box.yMin() + dy,
                                                     via_box.xMax() + dx, via_box.yMax() + dy), index))
            else:
                shapes.append((item.getTechLayer().getName(),
                               (item.xMin(), item.yMin(), item.xMax(), item.yMax()), pieces.add()))
    # wire shapes against each other, per layer
    by_layer = {}
    for layer, box, index in shapes:
        by_layer.setdefault(layer, []).append((box, index))
    for items in by_layer.values():
        items.sort(key=lambda item: item[0][0])
        for i, (box, index) in enumerate(items):
            for other, other_index in items[i + 1:]:
                if other[0] > box[2]:
                    break
                if touch(box, other):
                    pieces.join(index, other_index)
    # pins
    pins = []
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        index = pieces.add()
        name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        pins.append((name, index))
        for mpin in iterm.getMTerm().getMPins():
            for pin_box in mpin.getGeometry():
                layer = pin_box.getTechLayer()
                if layer is None:
                    continue
                if pin_box.isVia():
                    continue
                low = odb.Point(pin_box.xMin(), pin_box.yMin())
                high = odb.Point(pin_box.xMax(), pin_box.yMax())
                transform.apply(low)
                transform.apply(high)
                box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
                for wire_box, wire_index in by_layer.get(layer.getName(), []):
                    if touch(box, wire_box):
                        pieces.join(index, wire_index)
    for bterm in net.getBTerms():
        index = pieces.add()
        pins.append((bterm.getName(), index))
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer()
                box = (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())
                for wire_box, wire_index in by_layer.get(layer.getName(), []):
                    if touch(box, wire_box):
                        pieces.join(index, wire_index)
    if not pins:
        return set(), []
    first = pieces.find(pins[0][1])
    apart = [name for name, index in pins if pieces.find(index) != first]
    wire_apart = sum(1 for _, _, index in shapes if pieces.find(index) != first)
    return wire_apart, apart


checked = 0
failures = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getSigType() != "CLOCK" and net.getNonDefaultRule() is None:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    checked += 1
    result = net_pieces(net)
    if result is None:
        failures.append(f"{net.getName()}: no wire")
        continue
    wire_apart, apart = result
    if apart or wire_apart:
        failures.append(f"{net.getName()}: {len(apart)} pins apart from the first pin "
                        f"({', '.join(apart[:4])}{' ...' if len(apart) > 4 else ''}), {wire_apart} wire shapes apart")

lines = [f"checked {checked} clock and non-default-rule nets of {sys.argv[1]}"]
lines += [f"FAIL open: {failure}" for failure in failures]
lines.append(f"{'FAIL' if failures or checked == 0 else 'PASS'} routes: {len(failures)} open nets")
text = "\n".join(lines)
print(text)
if report_path:
    with open(report_path, "w") as report:
        report.write(text + "\n")
sys.exit(1 if failures or checked == 0 else 0)

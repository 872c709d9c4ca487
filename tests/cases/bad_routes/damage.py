# Two opens in a routed database: the first trunk net of clk_sample loses its wire, and the
# leaf buffer clk_fabric_gate_0_0_0 moves 20 um off the wires that reach its pins.
# Usage: openroad -python -exit damage.py GOOD.odb BAD.odb

import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

trunk = block.findNet("clk_sample_trunk_0_net")
if trunk is None or trunk.getWire() is None:
    sys.exit("no routed clk_sample_trunk_0_net")
odb.dbWire_destroy(trunk.getWire())

leaf = block.findInst("clk_fabric_gate_0_0_0")
if leaf is None:
    sys.exit("no leaf buffer clk_fabric_gate_0_0_0")
x, y = leaf.getLocation()
leaf.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
print("clk_sample_trunk_0_net unrouted, clk_fabric_gate_0_0_0 moved by 20 um")

odb.write_db(database, sys.argv[2])

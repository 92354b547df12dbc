# Clock tree with one clock gate's output left driving nothing

import sys

import odb

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
gate = block.findInst(name)
if gate is None or gate.findITerm("GCLK") is None or gate.findITerm("GCLK").getNet() is None:
    sys.exit(f"gate case: {name} is not a clock gate with an output net in {source}")

# Move the gate's output onto a net of its own
gate.findITerm("GCLK").disconnect()
gate.findITerm("GCLK").connect(odb.dbNet.create(block, "empty_gate_case_clock"))
odb.write_db(db, target)
print(f"gate case: {name} drives an empty net, wrote {target}")

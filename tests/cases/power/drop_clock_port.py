# Database without one clock terminal

import sys

import odb

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bterm = block.findBTerm(port)
if bterm is None:
    sys.exit(f"power case: {port} not found in {source}")

# Remove the terminal, leaving its net without a port
odb.dbBTerm.destroy(bterm)
odb.write_db(db, target)
print(f"power case: removed block terminal {port}, wrote {target}")

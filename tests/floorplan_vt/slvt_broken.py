# Bad input for the Vt plan item of scripts/check_floorplan.py
#
# Run as: openroad -python -no_splash -exit tests/floorplan_vt/slvt_broken.py DB OUT
#
# Writes a copy of DB in which LVT and RVT logic cells, flops and clock cells
# left aside, take their SLVT twins until 30% of the counted cells are SLVT,
# and adds one SLVT fill cell for each counted cell, which the count leaves
# out. The check must fail the item "Vt plan" on the copy, with a share of
# 30.0%.

import os
import re
import sys

import odb

source, output = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
skip = re.compile(r"(TAPCELL|FILLER|DECAP|SDF|DFF|ICG|DLL)")
counted = [inst for inst in block.getInsts()
           if not inst.getMaster().isBlock() and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
slvt = sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in counted)
wanted = int(0.30 * len(counted)) + 1
for inst in counted:
    if slvt >= wanted:
        break
    name = inst.getMaster().getName()
    match = re.match(r"(.*_ASAP7_75t_)(L|R)$", name)
    if match is None or skip.match(name) or inst.isDoNotTouch():
        continue
    twin = database.findMaster(match.group(1) + "SL")
    if twin is None:
        continue
    inst.swapMaster(twin)
    slvt += 1
if slvt < wanted:
    print(f"FAIL bad input: only {slvt} of {len(counted)} cells could be made SLVT")
    sys.exit(1)

# Fill cells, LVT, which the count must leave out whatever their number
fill = database.findMaster("FILLER_ASAP7_75t_L")
for index in range(len(counted)):
    inst = odb.dbInst_create(block, fill, f"vt_broken_fill_{index}")
    inst.setLocation(0, 0)
    inst.setPlacementStatus("PLACED")
print(f"bad input: {slvt} of {len(counted)} counted cells SLVT ({100.0 * slvt / len(counted):.1f}%), "
      f"{len(counted)} fill cells added")
os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
odb.write_db(database, output)

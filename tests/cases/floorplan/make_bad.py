# ============================================================================
# make_bad.py : writes a small slice floorplan that misses its targets
# ============================================================================
# Run under 'openroad -python'. The database has one SRAM turned R90, a
# cluster pin on the north edge and a scan flop in no chain.

import os
import sys

import odb

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
odb.read_lef(db, os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
odb.read_lef(db, os.path.join(platform, "lef", "fakeram7_128x64.lef"))

chip = odb.dbChip.create(db, db.getTech())
block = odb.dbBlock.create(chip, "irqd_slice")
um = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 60 * um, 40 * um))
block.setCoreArea(odb.Rect(1 * um, 1 * um, 59 * um, 39 * um))

sram = odb.dbInst.create(block, db.findMaster("fakeram7_128x64"), "u_private.u_macro")
sram.setOrient("R90")
sram.setLocation(30 * um, 5 * um)
sram.setPlacementStatus("FIRM")

m5 = db.getTech().findLayer("M5")
for name, x, y in (("cluster_tx_valid", 10, 40), ("update_valid", 20, 40)):
    net = odb.dbNet.create(block, name)
    bterm = odb.dbBTerm.create(net, name)
    bpin = odb.dbBPin.create(bterm)
    half = 12
    odb.dbBox.create(bpin, m5, x * um - half, y * um - 2 * half, x * um + half, y * um)
    bpin.setPlacementStatus("PLACED")

flop = odb.dbInst.create(block, db.findMaster("SDFHx1_ASAP7_75t_R"), "u_loop.state_q")
flop.setLocation(10 * um, 10 * um)
flop.setPlacementStatus("PLACED")
flop.findITerm("SI").connect(odb.dbNet.create(block, "stray"))

odb.write_db(db, sys.argv[1])

# ==============================================================================
# targets_bad.py : small databases and GDS that break every target
# ==============================================================================
# Run inside openroad: openroad -no_init -python -exit targets_bad.py OUT

import os
import sys
from pathlib import Path

import klayout.db as kdb
import odb

LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def um(value):
    return int(round(value * 1000))


def database(name, die_width, die_height, libraries):
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(LEF / "asap7_tech_1x_201209.lef"))
    for library in libraries:
        odb.read_lef(db, str(LEF / library))
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    block.setDieArea(odb.Rect(0, 0, um(die_width), um(die_height)))
    block.setCoreArea(odb.Rect(um(1), um(1), um(die_width - 1), um(die_height - 1)))
    site = db.findLib("asap7sc7p5t_28_R_1x_220121a.lef").getSites()[0]
    rows = int((die_height - 2) / (site.getHeight() / 1000))
    sites = int((die_width - 2) / (site.getWidth() / 1000))
    for index in range(rows):
        odb.dbRow.create(block, f"row{index}", site, um(1), um(1) + index * site.getHeight(),
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL", sites, site.getWidth())
    return db, block


def place(block, db, master_name, name, x, y):
    master = db.findMaster(master_name)
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("PLACED")
    return inst


def route(block, db, driver, load, layer_name, x0, y0, x1, y1):
    net = odb.dbNet.create(block, f"{driver.getName()}_{load.getName()}")
    driver.findITerm("Y").connect(net)
    load.findITerm("A").connect(net)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer(layer_name), "ROUTED")
    encoder.addPoint(um(x0), um(y0))
    encoder.addPoint(um(x1), um(y1))
    encoder.end()


# ------------------------------------------------------------------------------
# Engine: square, mostly SLVT, a signal wire on M7, a withdrawn macro
# ------------------------------------------------------------------------------
db, block = database("dtf_engine", 100, 100, ["asap7sc7p5t_28_R_1x_220121a.lef",
                                              "asap7sc7p5t_28_SL_1x_220121a.lef",
                                              "fakeram_256x128.lef"])
cells = [place(block, db, "BUFx2_ASAP7_75t_SL" if index < 6 else "BUFx2_ASAP7_75t_R", f"cell{index}",
               2 + 4 * index, 2.08) for index in range(10)]
route(block, db, cells[0], cells[1], "M7", 2.5, 2.2, 6.5, 2.2)
place(block, db, "fakeram_256x128", "u_macro", 40, 10)
odb.write_db(db, str(out / "engine.odb"))

# ------------------------------------------------------------------------------
# Top: tall, wide channels, a signal wire on M8
# ------------------------------------------------------------------------------
db, block = database("dtf_top", 300, 400, ["asap7sc7p5t_28_R_1x_220121a.lef",
                                           "asap7sc7p5t_28_SL_1x_220121a.lef"])
library = odb.dbLib.create(db, "blocks", db.getTech(), ",")
engine = odb.dbMaster.create(library, "dtf_engine")
engine.setWidth(um(20))
engine.setHeight(um(40))
engine.setType("BLOCK")
engine.setFrozen()
for index in range(8):
    column = index % 4
    row = index // 4
    inst = odb.dbInst.create(block, engine, f"u_engine_{index}")
    inst.setLocation(um(10 + 40 * column), um(200 - 65 * row))
    inst.setPlacementStatus("FIRM")
cells = [place(block, db, "BUFx2_ASAP7_75t_SL", f"cell{index}", 2 + 4 * index, 2.08) for index in range(4)]
route(block, db, cells[0], cells[1], "M8", 2.5, 2.2, 6.5, 2.2)
odb.write_db(db, str(out / "top.odb"))

# ------------------------------------------------------------------------------
# GDS: a withdrawn cell in the engine, a withdrawn label at the top
# ------------------------------------------------------------------------------
layout = kdb.Layout()
top = layout.create_cell("dtf_engine")
macro = layout.create_cell("fakeram_256x128")
macro.shapes(layout.layer(100, 0)).insert(kdb.Box(0, 0, 16720, 84000))
top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans()))
layout.write(str(out / "engine.gds"))

layout = kdb.Layout()
top = layout.create_cell("dtf_top")
top.shapes(layout.layer(100, 0)).insert(kdb.Text("fakeram_256x128", kdb.Trans()))
layout.write(str(out / "top.gds"))
print(f"targets_bad: wrote {out}")

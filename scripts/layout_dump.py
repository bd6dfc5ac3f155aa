# ============================================================================
# layout_dump.py : instance boxes of a database, by unit
# ============================================================================
import argparse
import odb

UNITS = ["u_idx_in", "u_addr_gen", "u_line_table", "u_read_picker", "u_hit_store",
         "u_return_path", "u_defer_store", "u_line_buffer", "u_line_out", "u_ctl_regs"]


def unit_of(inst):
    name = inst.getName()
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(args.out, "w") as out:
    die = block.getDieArea()
    out.write(f"die\tdie\t{die.xMin() / dbu}\t{die.yMin() / dbu}\t{die.xMax() / dbu}\t{die.yMax() / dbu}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else unit_of(inst)
        out.write(f"{kind}\t{inst.getName()}\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}\n")

# ============================================================================
# eco_hold_place.py : hold buffers placed in a routed revision
# ============================================================================

# flow/route_hold.py with the revision's own names, since the base already
# holds route_hold_* cells; it stays a copy so that the base's hold stage is
# not made again. Puts the buffers that eco_hold.tcl chose into a copy of the
# routed database, ahead of their pins, and legalizes them with every other
# cell locked. The two nets of each buffer lose their wires and guides, and
# eco/eco_route_whole.py routes them in the whole database, as it routes a
# revision's edit.

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

HELD = {"FIRM", "LOCKED", "COVER"}


def fail(message):
    sys.exit(f"eco_hold: {message}")


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--list", required=True, help="eco_hold.tcl's list: pin and buffer master")
    parser.add_argument("--prefix", required=True, help="name of the buffers and their nets, before their number")
    parser.add_argument("--padding", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--cells", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    db = design.getDb()
    entries = [line.split() for line in Path(args.list).read_text().splitlines() if line.strip()]

    # ------------------------------------------------------------------
    # Fill cells out, remembered
    # ------------------------------------------------------------------
    fillers = []
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == "CORE_SPACER":
            fillers.append((inst.getName(), inst.getMaster(), *inst.getLocation(), inst.getOrient()))
            odb.dbInst_destroy(inst)
    print(f"eco_hold: {len(fillers)} fill cells taken out")

    # ------------------------------------------------------------------
    # Buffers at their endpoints
    # ------------------------------------------------------------------
    added = []
    touched = set()
    for index, (pin_name, master_name) in enumerate(entries, 1):
        inst_name, _, term_name = pin_name.rpartition("/")
        inst = find_inst(block, inst_name)
        iterm = inst.findITerm(term_name)
        master = db.findMaster(master_name)
        if iterm is None or iterm.getNet() is None or master is None:
            fail(f"cannot buffer {pin_name} with {master_name}")
        net = iterm.getNet()
        buffer = odb.dbInst_create(block, master, f"{args.prefix}_{index}")
        output = odb.dbNet_create(block, f"{args.prefix}_{index}_net")
        if buffer is None or output is None:
            fail(f"{args.prefix}_{index} is already in the database")
        iterm.disconnect()
        iterm.connect(output)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(output)
        x, y = inst.getLocation()
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        added.append(buffer)
        touched |= {net.getName(), output.getName()}
        print(f"eco_hold: {master_name} ahead of {pin_name}")

    # ------------------------------------------------------------------
    # Legalization with every other cell locked
    # ------------------------------------------------------------------
    names = {inst.getName() for inst in added}
    before = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
              if inst.getName() not in names}
    locked = []
    for inst in block.getInsts():
        if inst.getName() in names or inst.getPlacementStatus() in HELD:
            continue
        locked.append((inst, inst.getPlacementStatus()))
        inst.setPlacementStatus("LOCKED")
    design.evalTclString(f"set_placement_padding -global -left {args.padding} -right {args.padding}")
    design.evalTclString("detailed_placement")
    for inst, status in locked:
        inst.setPlacementStatus(status)
    moved = [inst.getName() for inst in block.getInsts()
             if inst.getName() in before and (inst.getLocation(), inst.getOrient()) != before[inst.getName()]]
    if moved:
        fail(f"{len(moved)} cells moved in legalization, such as {moved[0]}")

    # ------------------------------------------------------------------
    # Fill again
    # ------------------------------------------------------------------
    # The old fill cells go back where no buffer stands, and the gaps left
    # beside the buffers get fill of the same kinds, widest first.
    new_spans = defaultdict(list)
    for inst in added:
        box = inst.getBBox()
        new_spans[box.yMin()].append((box.xMin(), box.xMax()))
    freed = defaultdict(list)
    kinds = {}
    restored = 0
    for name, master, x, y, orient in fillers:
        kinds[master.getName()] = master
        if any(x < right and x + master.getWidth() > left for left, right in new_spans.get(y, [])):
            freed[y].append((x, x + master.getWidth(), orient))
            continue
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        restored += 1
    widths = sorted(kinds.values(), key=lambda master: -master.getWidth())
    refilled = 0
    for y, spans in freed.items():
        taken = sorted(new_spans[y])
        for left, right, orient in sorted(spans):
            x = left
            while x < right:
                blocker = next(((start, end) for start, end in taken if start <= x < end), None)
                if blocker:
                    x = blocker[1]
                    continue
                limit = min([right] + [start for start, _ in taken if start > x])
                master = next((kind for kind in widths if x + kind.getWidth() <= limit), None)
                if master is None:
                    fail(f"no fill cell fits {(limit - x) / block.getDbUnitsPerMicron():.3f} um at row {y}")
                refilled += 1
                inst = odb.dbInst_create(block, master, f"{args.prefix.upper()}_FILL_{refilled}")
                inst.setOrient(orient)
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
                x += master.getWidth()
    print(f"eco_hold: {restored} of {len(fillers)} fill cells back, {refilled} new fill cells in the gaps")
    design.evalTclString("check_placement -verbose")
    design.evalTclString("global_connect")

    # ------------------------------------------------------------------
    # Touched nets lose their wires
    # ------------------------------------------------------------------
    for name in sorted(touched):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    Path(args.touched).write_text("".join(f"{name}\n" for name in sorted(touched)))
    report = {
        "revision": args.prefix,
        "cells_added": len(added),
        "cells_moved": 0,
        "cells_removed": 0,
        "nets_touched": len(touched),
        "added": sorted(f"{inst.getName()} {inst.getMaster().getName()}" for inst in added),
    }
    Path(args.cells).write_text(json.dumps(report, indent=2) + "\n")
    print(f"eco_hold: {len(added)} buffers added, {len(touched)} nets touched")
    odb.write_db(db, args.out)


main()

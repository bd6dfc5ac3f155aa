# ============================================================================
# eco_apply.py : revised logic placed into the routed base database
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).parent))
from eco_netlist import (Comparison, clock_path, database_name, family, is_buffer, is_flop,  # noqa: E402
                         verified_patch, verify_database)

sys.setrecursionlimit(100000)
FIRM = ("FIXED", "LOCKED", "FIRM", "COVER")


def fail(message):
    sys.exit(f"eco_apply: {message}")


def tcl_names(names):
    """Names for a braced Tcl list of exact STA patterns, with the brackets
    that the database's names do not already escape escaped."""
    return " ".join(re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in names)


def clusters(points, count):
    """count groups of (x, y, item) by a few rounds of k-means from an even
    spread along x, so that the result does not depend on chance."""
    points = sorted(points, key=lambda point: (point[0], point[1]))
    size = len(points) / count
    centres = [points[int(size * group + size / 2)][:2] for group in range(count)]
    for _ in range(10):
        groups = [[] for _ in range(count)]
        for point in points:
            nearest = min(range(count), key=lambda group: distance(point[:2], centres[group]))
            groups[nearest].append(point)
        groups = [group for group in groups if group]
        centres = [(sum(p[0] for p in group) // len(group), sum(p[1] for p in group) // len(group))
                   for group in groups]
        count = len(groups)
    return groups


def span(inst):
    """The row sites that a cell takes: (left, right, row, orientation)."""
    box = inst.getBBox()
    return (box.xMin(), box.xMax(), box.yMin(), inst.getOrient())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def buffer_tree(net, created):
    """The nets that carry a signal through the base's buffers, each with
    the place of its driver."""
    tree = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        drivers = [iterm.getInst() for iterm in current.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            continue
        tree.append((current, centre(drivers[0])))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF") \
                    and inst.getName() not in created:
                output = next(other for other in inst.getITerms() if other.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return tree


# ----------------------------------------------------------------------------
# Edit session
# ----------------------------------------------------------------------------
class Edit:
    """The patch's cells and connections made in the database."""

    def __init__(self, block, patch, prefix):
        self.block = block
        self.db = block.getDb()
        self.patch = patch
        self.base = patch.base
        self.prefix = prefix
        self.added = []
        self.removed = []
        self.spans = []
        self.suspects = []
        self.nets = {}
        self.insts = {}

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"no master {name}")
        return master

    def new_inst(self, master, name):
        inst = odb.dbInst_create(self.block, self.master(master), name)
        if inst is None:
            fail(f"cannot create {name} of {master}")
        self.added.append(inst)
        return inst

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            if old.getName() == net.getName():
                return
            self.suspects += [other.getInst().getName() for other in old.getITerms() if other.isOutputSignal()]
            iterm.disconnect()
        iterm.connect(net)

    # ------------------------------------------------------------------
    # Nets of the base as they stand in the database
    # ------------------------------------------------------------------
    def port_net(self, port):
        """Net of an input port behind its input buffers."""
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {port} in the database")
        net = bterm.getNet()
        while True:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
                return net
            output = next(iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal())
            net = output.getNet()

    def base_driver(self, net):
        """The database pin that drives a base netlist's net. The flow drops
        synthesis buffers, so a net behind one is found by its name or
        through the buffer's input."""
        cell, pin = self.base.driver[net]
        master = self.base.cells[cell][0]
        inst = self.block.findInst(database_name(cell))
        if inst is not None and (family(inst.getMaster().getName()) == family(master) or is_flop(master)):
            return inst.findITerm(pin)
        found = self.block.findNet(database_name(net))
        if found is not None:
            drivers = [iterm for iterm in found.getITerms() if iterm.isOutputSignal()]
            if len(drivers) == 1:
                return drivers[0]
        if is_buffer(master):
            return self.base_driver(self.base.cells[cell][1]["A"])
        return None

    def net(self, name):
        """Database net for a net of the patch: a base net or a new one."""
        if name in self.nets:
            return self.nets[name]
        if name in self.base.driver:
            if self.base.driver[name][0] == "port":
                found = self.port_net(name)
            else:
                driver = self.base_driver(name)
                found = driver.getNet() if driver is not None else None
                if found is None:
                    found = self.block.findNet(database_name(name))
            if found is None:
                fail(f"base net {name} is not in the database")
        else:
            found = odb.dbNet_create(self.block, f"{self.prefix}_net_{name.split('$net')[-1]}")
        self.nets[name] = found
        return found

    # ------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------
    def rewire_pin(self, inst, pin, net):
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getName()} has no pin {pin}")
        # A buffer that feeds only this pin (a hold or repair buffer) stays in
        # front of it, and the new logic drives the buffer.
        current = iterm
        while current.getNet() is not None:
            drivers = [other for other in current.getNet().getITerms() if other.isOutputSignal()]
            loads = [other for other in current.getNet().getITerms() if other.isInputSignal()]
            if len(drivers) != 1 or len(loads) != 1 or current.getNet().getBTerms():
                break
            driver = drivers[0].getInst()
            if not is_buffer(driver.getMaster().getName()) or \
                    driver.getName() in {added.getName() for added in self.added}:
                break
            current = driver.findITerm("A")
        self.connect(current, net)

    def rewire_port(self, port, net):
        bterm = self.block.findBTerm(port)
        drivers = [iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster().getName()):
            fail(f"output {port} has no output buffer to drive from the revised logic")
        self.rewire_pin(drivers[0].getInst(), "A", net)

    # ------------------------------------------------------------------
    # Logic left without loads
    # ------------------------------------------------------------------
    def sweep(self):
        pending = list(self.suspects)
        while pending:
            inst = self.block.findInst(pending.pop())
            if inst is None:
                continue
            master = inst.getMaster()
            if is_flop(master.getName()) or master.getName().startswith("ICG") or master.isBlock():
                continue
            outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if any(net is not None and (net.getBTerms() or net.getSigType() in ("CLOCK", "POWER", "GROUND")
                                        or any(load.isInputSignal() for load in net.getITerms()))
                   for net in outputs):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isInputSignal():
                    pending += [other.getInst().getName() for other in net.getITerms()
                                if other.isOutputSignal() and other.getInst().getName() != inst.getName()]
            if inst.getName() in [added.getName() for added in self.added]:
                self.added = [added for added in self.added if added.getName() != inst.getName()]
            else:
                self.removed.append(inst.getName())
                self.spans.append(span(inst))
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
            odb.dbInst_destroy(inst)
            for net in nets:
                if net.getSigType() == "SIGNAL" and not net.getITerms() and not net.getBTerms():
                    odb.dbNet_destroy(net)


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def read_chains(path):
    with open(path) as handle:
        return [row for row in csv.DictReader(handle, delimiter="\t")]


def write_chains(path, rows):
    with open(path, "w") as handle:
        handle.write("chain\tclock\tposition\tinstance\tinverted\n")
        for row in rows:
            handle.write(f"{row['chain']}\t{row['clock']}\t{row['position']}\t{row['instance']}\t{row['inverted']}\n")


def renumber(rows, chain, start, step):
    for row in rows:
        if row["chain"] == chain and int(row["position"]) >= start:
            row["position"] = str(int(row["position"]) + step)
            row["inverted"] = str(1 - int(row["inverted"]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--revised-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-named", required=True)
    parser.add_argument("--revised-named", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--padding", type=int, default=1)
    parser.add_argument("--held", nargs="*", default=["scan_en", "test_mode"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timing-liberty", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--wire-rc")
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--repair-margin", type=float, default=0.0)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--fanout-buffer", default="BUFx4f_ASAP7_75t_SL")
    args = parser.parse_args()

    comparison = Comparison.of_files(args.base_netlist, args.revised_netlist, args.lef, args.liberty)
    print(comparison.summary())
    if comparison.clock_changes:
        fail("the revision changes clocks or ports, which an ECO on this database cannot follow")
    patch = verified_patch(comparison, args.name, args.base_named, args.revised_named)
    revised = comparison.revised

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    edit = Edit(block, patch, args.name)

    # The database must be built from the base netlist.
    missing = [flop for flop in comparison.base.flops() if block.findInst(database_name(flop)) is None]
    if missing:
        fail(f"{len(missing)} registers of the base netlist are not in the database, such as {missing[0]}")

    # Connections of every net before the edit, so that exactly the nets
    # whose pins change are routed again
    def pins_of(net):
        return frozenset([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
                         + [("port", bterm.getName()) for bterm in net.getBTerms()])

    connections = {net.getName(): pins_of(net) for net in block.getNets() if not net.isSpecial()}

    # ------------------------------------------------------------------
    # Fill cells out, remembered
    # ------------------------------------------------------------------
    fillers = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_SPACER":
            fillers.append((inst.getName(), inst.getMaster().getName(), *inst.getLocation(), inst.getOrient()))
            odb.dbInst_destroy(inst)
    print(f"eco_apply: {len(fillers)} fill cells taken out")

    # ------------------------------------------------------------------
    # Clones in the changed endpoints' fan-in merged back
    # ------------------------------------------------------------------
    # The flow's timing repair clones gates and gives each clone some of the
    # original's loads on a net of its own. The patch knows the synthesized
    # netlist, where the original drives them all, so a load left on a
    # clone's net would keep the old logic: ECO 1 on run R6 was refuted at 4
    # endpoints so. Every clone of a gate in the fan-in of a changed endpoint
    # gives its loads back to the original and goes; its sites are filled.
    cone = set()
    pending = []
    for _, name, pin, _ in comparison.endpoints:
        inst = block.findInst(database_name(name))
        if inst is not None and inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None:
            pending.append(inst.findITerm(pin).getNet())
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            master = driver.getMaster()
            if is_flop(master.getName()) or master.isBlock() or master.getName().startswith("ICG"):
                continue
            if driver.getName() in cone:
                continue
            cone.add(driver.getName())
            pending += [other.getNet() for other in driver.getITerms()
                        if other.isInputSignal() and other.getNet() is not None and other.getNet().getSigType() == "SIGNAL"]

    def inputs_of(inst):
        return tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName()) for iterm in inst.getITerms()
                            if iterm.isInputSignal() and iterm.getNet() is not None))

    merged = 0
    for clone in [inst for inst in block.getInsts() if inst.getName().startswith("clone")]:
        key = (family(clone.getMaster().getName()), inputs_of(clone))
        first = next((iterm.getNet() for iterm in clone.getITerms() if iterm.isInputSignal() and iterm.getNet()), None)
        if first is None:
            continue
        original = next((iterm.getInst() for iterm in first.getITerms()
                         if iterm.getInst().getName() != clone.getName() and not iterm.getInst().getName().startswith("clone")
                         and (family(iterm.getInst().getMaster().getName()), inputs_of(iterm.getInst())) == key), None)
        if original is None or (original.getName() not in cone and clone.getName() not in cone):
            continue
        target = next(iterm.getNet() for iterm in original.getITerms() if iterm.isOutputSignal())
        output = next(iterm.getNet() for iterm in clone.getITerms() if iterm.isOutputSignal())
        for load in [iterm for iterm in output.getITerms() if iterm.isInputSignal()]:
            load.disconnect()
            load.connect(target)
        if output.getBTerms():
            fail(f"clone {clone.getName()} drives a port")
        name = clone.getName()
        edit.spans.append(span(clone))
        edit.removed.append(name)
        odb.dbInst_destroy(clone)
        odb.dbNet_destroy(output)
        merged += 1
        print(f"eco_apply: clone {name} merged into {original.getName()}")
    print(f"eco_apply: {merged} clones in the fan-in of the changed endpoints merged into their originals")

    # ------------------------------------------------------------------
    # Cells of the patch; registers added become scan twins
    # ------------------------------------------------------------------
    new_flops = {}
    for name, (master, pins) in sorted(patch.cells.items()):
        if name in patch.flops:
            found = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
            if not found:
                fail(f"added register {name} is a {master}, which has no scan twin")
            inst = edit.new_inst(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}", database_name(name))
            new_flops[name] = inst
        else:
            inst = edit.new_inst(master, f"{args.name}_cell_{name.split('$cell')[-1]}")
        edit.insts[name] = inst.getName()

    # Named nets whose function changes lose their old drivers first. Two
    # base nets that the flow merged, when it dropped the buffer between
    # them, are one database net, and it keeps a single new driver.
    held = {}
    skipped = set()
    for net, cell in sorted(patch.redriven.items(), key=lambda item: (item[1] in patch.followers, item[0])):
        driver = edit.base_driver(net)
        if driver is None:
            fail(f"the driver of {net} is not in the database")
        key = (driver.getInst().getName(), driver.getMTerm().getName())
        if key in held:
            if cell not in patch.followers or not patch.cells[cell][0].startswith("BUF"):
                fail(f"{net} and {held[key][0]} are one database net of opposite functions")
            edit.nets[net] = held[key][1]
            skipped.add(cell)
            continue
        held[key] = (net, driver.getNet())
        edit.nets[net] = driver.getNet()
        edit.suspects.append(driver.getInst().getName())
        driver.disconnect()

    for name, (master, pins) in sorted(patch.cells.items()):
        inst = block.findInst(edit.insts[name])
        if name in skipped:
            edit.added = [added for added in edit.added if added.getName() != inst.getName()]
            odb.dbInst_destroy(inst)
            continue
        for pin, net in sorted(pins.items()):
            if name in new_flops and pin in ("CLK", "D"):
                continue
            inst.findITerm(pin).connect(edit.net(net))

    # ------------------------------------------------------------------
    # Changed endpoints take the revised logic
    # ------------------------------------------------------------------
    for (name, pin), net in sorted(patch.rewired.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        if pin is None:
            edit.rewire_port(name, edit.net(net))
        elif name in new_flops:
            new_flops[name].findITerm(pin).connect(edit.net(net))
        else:
            inst = block.findInst(database_name(name))
            if inst is None:
                fail(f"endpoint {name} is not in the database")
            edit.rewire_pin(inst, pin, edit.net(net))
    print(f"eco_apply: {len(patch.rewired)} endpoints rewired, {len(patch.redriven)} named nets driven anew, "
          f"{len(edit.added)} cells added")

    # ------------------------------------------------------------------
    # Registers removed leave their chains, and dead logic goes
    # ------------------------------------------------------------------
    rows = read_chains(args.chains)
    for flop in comparison.removed:
        inst = block.findInst(database_name(flop))
        row = next((row for row in rows if row["instance"] == inst.getName()), None)
        if row is not None:
            follower = next((other for other in rows if other["chain"] == row["chain"]
                             and int(other["position"]) == int(row["position"]) + 1), None)
            if follower is None:
                fail(f"removed register {flop} ends chain {row['chain']}")
            edit.connect(block.findInst(follower["instance"]).findITerm("SI"), inst.findITerm("SI").getNet())
            rows.remove(row)
            renumber(rows, row["chain"], int(row["position"]) + 1, -1)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                edit.suspects += [other.getInst().getName() for other in iterm.getNet().getITerms()
                                  if other.isOutputSignal() and other.getInst().getName() != inst.getName()]
        edit.removed.append(inst.getName())
        edit.spans.append(span(inst))
        odb.dbInst_destroy(inst)
    edit.sweep()
    print(f"eco_apply: {len(edit.removed)} cells removed")

    # ------------------------------------------------------------------
    # Places beside the logic each new cell joins
    # ------------------------------------------------------------------
    # An input is drawn to its driver and an output to its loads. Scan and
    # clock pins are left out, since they join whatever leaf is nearest.
    added = set(inst.getName() for inst in edit.added)
    places = {}

    def where(inst):
        return places.get(inst.getName()) if inst.getName() in added else centre(inst)

    def spread(fixed):
        for _ in range(30):
            for inst in edit.added:
                if inst.getName() not in fixed:
                    places.update(target(inst))

    def target(inst):
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or \
                    iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                continue
            others = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()
                      and other.getMTerm().getName() not in ("SE", "SI")]
            if iterm.isInputSignal():
                others = [other for other in others if other.isOutputSignal()]
            else:
                others = [other for other in others if other.isInputSignal()]
            points += [where(other.getInst()) for other in others if where(other.getInst())]
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if not points:
            return {}
        return {inst.getName(): (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))}

    spread(set())
    for inst in edit.added:
        if inst.getName() not in places:
            fail(f"{inst.getName()} joins nothing placed")

    # ------------------------------------------------------------------
    # Clock leaves of the added registers
    # ------------------------------------------------------------------
    beside = {}
    for flop, inst in new_flops.items():
        path = comparison.base_clock(clock_path(revised, revised.cells[flop][1]["CLK"]))
        candidates = [other for other in comparison.base.flops()
                      if clock_path(comparison.base, comparison.base.cells[other][1]["CLK"]) == path]
        if not candidates:
            fail(f"no base register shares the clock {' < '.join(path)} of {flop}")

        # The leaf of a register of the same unit where there is one, so that
        # the new flop stays on its unit's branch
        unit = flop.split(".")[0] + "." if "." in flop.split("$")[0] else None
        same_unit = [other for other in candidates if unit and other.startswith(unit)]
        candidates = same_unit or candidates
        nearest = min((block.findInst(database_name(other)) for other in candidates),
                      key=lambda other: distance(centre(other), places[inst.getName()]))
        beside[flop] = nearest
        leaf = nearest.findITerm("CLK").getNet()
        sinks = len(leaf.getITerms()) - 1
        inst.findITerm("CLK").connect(leaf)
        print(f"eco_apply: {inst.getName()} on clock leaf {leaf.getName()} ({sinks} sinks before), "
              f"beside {nearest.getName()}")

        # scan: ahead of a chain member on the same leaf, else the nearest of its clock
        chain_of = {row["instance"]: row for row in rows}
        members = [iterm.getInst() for iterm in leaf.getITerms()
                   if iterm.getInst().getName() in chain_of and iterm.getInst().getName() != inst.getName()]
        if not members:
            port = path[-1]
            members = [block.findInst(row["instance"]) for row in rows if row["clock"] == port]
        follower = min(members, key=lambda other: distance(centre(other), places[inst.getName()]))
        row = chain_of[follower.getName()]
        edit.connect(inst.findITerm("SI"), follower.findITerm("SI").getNet())
        edit.connect(follower.findITerm("SI"), inst.findITerm("QN").getNet())
        edit.connect(inst.findITerm("SE"), follower.findITerm("SE").getNet())
        position = int(row["position"])
        renumber(rows, row["chain"], position, 1)
        rows.append({"chain": row["chain"], "clock": row["clock"], "position": str(position),
                     "instance": inst.getName(), "inverted": str(1 - int(row["inverted"]))})
        print(f"eco_apply: {inst.getName()} joins scan chain {row['chain']} at position {position}, "
              f"ahead of {follower.getName()}")
    rows.sort(key=lambda row: (int(row["chain"]), int(row["position"])))
    write_chains(args.out_chains, rows)

    # A new flop stands beside the register whose leaf it joins, so that the
    # leaf's wire grows little, and the other new cells are spread again.
    for flop, inst in new_flops.items():
        places[inst.getName()] = centre(beside[flop])
    spread({inst.getName() for inst in new_flops.values()})

    # ------------------------------------------------------------------
    # Base signals taken where their buffer trees pass nearest
    # ------------------------------------------------------------------
    # A new load on a base signal joins the output of the buffer of that
    # signal's tree that stands nearest to it, so that a weak driver or a
    # long wire of the base does not carry the new load.
    created = {inst.getName() for inst in edit.added}
    retapped = 0
    for inst in edit.added:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or iterm.getMTerm().getName() in ("CLK", "SE", "SI") \
                    or net.getSigType() != "SIGNAL":
                continue
            tree = buffer_tree(net, created)
            if len(tree) < 2:
                continue
            best = min(tree, key=lambda item: distance(item[1], places[inst.getName()]))[0]
            if best.getName() != net.getName():
                iterm.disconnect()
                iterm.connect(best)
                retapped += 1
    print(f"eco_apply: {retapped} new loads moved to the nearest buffer of their base signal")

    # ------------------------------------------------------------------
    # Timing repair of the new logic
    # ------------------------------------------------------------------
    # The new cells come from the revised netlist's synthesis at its smallest
    # sizes, and nothing has buffered their nets: ECO 1's first sign-off on R1
    # missed setup by 329.5 ps through them, where an X1 cell drove 25 loads
    # with 224 ps of slew. With every base cell and every untouched net held
    # (dont_touch), the resizer sizes, re-flavours and buffers only the new
    # cells and the nets whose pins changed, on sign-off's view (slow corner,
    # derates, reconvergence removal) with placement estimates of every net.
    # A new net of more than --max-fanout loads gets one buffer for each
    # group of that many loads, by place (on ECO 1 an OAI21x1, the largest
    # OAI21 that the flow may use, drove the select of 24 entries with 224 ps
    # of slew, and a new register 26 loads with 381 ps). repair_design cannot
    # do it here, since it buffers no net whose loads are dont_touch
    # (RSZ-3006). repair_timing then sizes and re-flavours. Its own
    # buffering is left out: on ECO 1 it strung 14 buffers in a row on one
    # net and lost 320 ps. The buffers count among the added cells.
    for inst in edit.added:
        x, y = places[inst.getName()]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")
    flavour_changed = []
    swapped = None
    if args.timing_liberty:
        run = design.evalTclString
        for liberty in args.timing_liberty:
            run(f"read_liberty {liberty}")
        for sdc in args.sdc:
            run(f"read_sdc {sdc}")
        run("set_propagated_clock [all_clocks]")
        run("sta::set_crpr_enabled 1")
        run(f"source {args.wire_rc}")
        run("set_wire_rc -clock -layer M5")
        run("set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}")
        if args.dont_use:
            run(f"set_dont_use [get_lib_cells {{{args.dont_use}}}]")
        run("estimate_parasitics -placement")
        names = {inst.getName() for inst in block.getInsts()}
        changed_nets = [net.getName() for net in block.getNets()
                        if not net.isSpecial() and connections.get(net.getName()) != pins_of(net)]
        free_cells = sorted(added)

        def report(label):
            worst = run("set worst {}; foreach pin [get_pins -of_objects [get_cells {%s}] "
                        "-filter \"direction == output\"] { set slack [get_property $pin slack_max]; "
                        "if {$slack ne {} && ($worst eq {} || $slack < $worst)} { set worst $slack } }; "
                        "set worst" % tcl_names(sorted(added)))
            if not worst:
                fail(f"no setup slack through the new cells {label}")
            print(f"eco_apply: {label}: worst setup slack through the new cells {float(worst):.1f} ps "
                  f"(slow corner, derated, placement estimates)")
            return float(worst)

        masters_before = {inst.getName(): inst.getMaster().getName() for inst in edit.added}
        if report("before repair") < args.repair_margin:
            # before any dont_touch, which forbids reconnecting a base cell's pin
            buffered = 0
            for inst in list(edit.added):
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if not iterm.isOutputSignal() or net is None or net.getBTerms():
                        continue
                    loads = [other for other in net.getITerms() if other.isInputSignal()]
                    if len(loads) <= args.max_fanout:
                        continue
                    count = -(-len(loads) // args.max_fanout)
                    for group in clusters([(*centre(load.getInst()), load) for load in loads], count):
                        buffered += 1
                        buffer = edit.new_inst(args.fanout_buffer, f"{args.name}_fanout_{buffered}")
                        branch = odb.dbNet_create(block, f"{args.name}_fanout_net_{buffered}")
                        for _, _, load in group:
                            load.disconnect()
                            load.connect(branch)
                        buffer.findITerm("A").connect(net)
                        buffer.findITerm("Y").connect(branch)
                        x = (sum(point[0] for point in group) // len(group) + centre(inst)[0]) // 2
                        y = (sum(point[1] for point in group) // len(group) + centre(inst)[1]) // 2
                        buffer.setLocation(x - buffer.getMaster().getWidth() // 2,
                                           y - buffer.getMaster().getHeight() // 2)
                        buffer.setPlacementStatus("PLACED")
                        added.add(buffer.getName())
                        places[buffer.getName()] = centre(buffer)
            print(f"eco_apply: {buffered} buffers on new nets of more than {args.max_fanout} loads")
            free_cells = sorted(added)
            changed_nets = [net.getName() for net in block.getNets()
                            if not net.isSpecial() and connections.get(net.getName()) != pins_of(net)]
            run("set_dont_touch [get_cells *]")
            run(f"unset_dont_touch [get_cells {{{tcl_names(free_cells)}}}]")
            run("set_dont_touch [get_nets *]")
            run(f"unset_dont_touch [get_nets {{{tcl_names(changed_nets)}}}]")
            run("estimate_parasitics -placement")
            run(f"repair_timing -setup -setup_margin {args.repair_margin} -sequence \"sizeup,swap,vt_swap\" "
                f"-skip_pin_swap -verbose")
            report("after repair")

            # The paths through the new logic run on through base cells,
            # which repair may not touch. Where a path is still short of the
            # margin, the cell on it with the longest delay that is not yet
            # SLVT, new or base (no clock gate or hold buffer), takes its
            # SLVT flavour, round after round. A change of flavour keeps a
            # cell's layout and pins, so no base cell moves and no base wire
            # changes.
            run("""proc eco_swaps {through margin rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -through $through -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} break
    set chosen [dict create]
    foreach path $paths {
      set best ""
      set longest 0.0
      set previous ""
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set delay [expr {$arrival - $previous}]
          if {![string match *_SL $master] && ![string match ICG* $master]
              && ![string match HB* $master] && $delay > $longest
              && [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]] ne "NULL"} {
            set best $cell
            set longest $delay
          }
        }
        set previous $arrival
      }
      if {$best ne ""} { dict set chosen [get_full_name $best] $best }
    }
    if {[dict size $chosen] == 0} break
    dict for {name cell} $chosen {
      unset_dont_touch $cell
      set master [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]] 0]
      lappend swapped $name
    }
  }
  return $swapped
}""")
            outputs = (f"[get_pins -of_objects [get_cells {{{tcl_names(sorted(added))}}}] "
                       f"-filter \"direction == output\"]")
            swapped = run(f"join [eco_swaps {outputs} {args.repair_margin} 30] \"\\n\"").splitlines()
            plain = {name.replace("\\", "") for name in added}
            flavour_changed = sorted(name for name in swapped if name.replace("\\", "") not in plain)
            print(f"eco_apply: {len(swapped)} cells on paths through the new logic took their SLVT flavour, "
                  f"{len(flavour_changed)} of them base cells")
            report("after flavour changes")
        listed = {inst.getName() for inst in edit.added}
        new_cells = [inst for inst in block.getInsts() if inst.getName() not in names and inst.getName() not in listed]
        gone = [name for name in added if block.findInst(name) is None]
        if gone:
            fail(f"repair removed new cells, such as {gone[0]}")
        for inst in new_cells:
            edit.added.append(inst)
            added.add(inst.getName())
            places[inst.getName()] = centre(inst)
        resized = sum(1 for inst in edit.added
                      if inst.getName() in masters_before and inst.getMaster().getName() != masters_before[inst.getName()])
        print(f"eco_apply: repair added {len(new_cells)} buffers and changed the master of {resized} new cells")
        for inst in edit.added:
            places[inst.getName()] = centre(inst)

    # ------------------------------------------------------------------
    # Legalization with every cell of the base locked
    # ------------------------------------------------------------------
    for inst in edit.added:
        x, y = places[inst.getName()]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")
    before = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
              if inst.getName() not in added}
    locked = []
    for inst in block.getInsts():
        if inst.getName() in added or inst.getPlacementStatus() in FIRM:
            continue
        locked.append((inst, inst.getPlacementStatus()))
        inst.setPlacementStatus("LOCKED")
    design.evalTclString(f"set_placement_padding -global -left {args.padding} -right {args.padding}")
    design.evalTclString("detailed_placement")
    for inst, status in locked:
        inst.setPlacementStatus(status)
    moves = [distance(centre(inst), places[inst.getName()]) / block.getDbUnitsPerMicron() for inst in edit.added]
    print(f"eco_apply: {len(locked)} cells locked; {len(edit.added)} new cells legalized, "
          f"{max(moves):.2f} um at most from their targets")
    moved = [inst.getName() for inst in block.getInsts()
             if inst.getName() in before and (inst.getLocation(), inst.getOrient()) != before[inst.getName()]]
    if moved:
        fail(f"{len(moved)} cells of the base moved in legalization, such as {moved[0]}")

    # The flavour changes once more on the legalized places: on ECO 1, a new
    # session's timing of the legalized database read the worst path through
    # the new logic 40 ps worse than the repair's last figure.
    if args.timing_liberty and swapped is not None:
        run("estimate_parasitics -placement")
        if report("legalized") < args.repair_margin:
            more = run(f"join [eco_swaps {outputs} {args.repair_margin} 30] \"\\n\"").splitlines()
            flavour_changed = sorted(set(flavour_changed) | {name for name in more
                                                             if name.replace("\\", "") not in plain})
            print(f"eco_apply: {len(more)} more cells took their SLVT flavour on the legalized places, "
                  f"{len(flavour_changed)} base cells in all")
            report("legalized, after flavour changes")

    # The repair's dont_touch marks are stored in the database, where they
    # would stop the route from cutting its windows and global_connect from
    # joining the supplies, so they go before the fill.
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)

    # ------------------------------------------------------------------
    # Fill again
    # ------------------------------------------------------------------
    # The old fill cells go back where no new cell stands, and the gaps left
    # beside the new cells get fill of the same kinds, widest first, under the
    # revision's own prefix. filler_placement is not used, since it does not
    # see cells created after the legalization and fills over them.
    new_spans = defaultdict(list)
    for inst in edit.added:
        box = inst.getBBox()
        new_spans[box.yMin()].append((box.xMin(), box.xMax()))
    freed = defaultdict(list)
    restored = 0
    kinds = {}
    for name, master_name, x, y, orient in fillers:
        master = edit.master(master_name)
        kinds[master_name] = master
        if any(x < right and x + master.getWidth() > left for left, right in new_spans.get(y, [])):
            freed[y].append((x, x + master.getWidth(), orient))
            continue
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        restored += 1
    # The sites of removed cells are filled too, since a gap in a row breaks
    # its n-well and can leave a piece of it without a tap (ECO 1's first LVS
    # on R1: 3 n-wells without tap).
    for left, right, y, orient in edit.spans:
        freed[y].append((left, right, orient))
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
                inst = odb.dbInst_create(block, master, f"{args.name.upper()}_FILL_{refilled}")
                inst.setOrient(orient)
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
                x += master.getWidth()
    print(f"eco_apply: {restored} of {len(fillers)} fill cells back, {refilled} new fill cells in the gaps")
    design.evalTclString("check_placement -verbose")
    design.evalTclString("global_connect")

    # ------------------------------------------------------------------
    # The edited database against the revised netlist
    # ------------------------------------------------------------------
    with tempfile.TemporaryDirectory() as folder:
        design.evalTclString(f"write_verilog {folder}/edited.v")
        proved, count, failing = verify_database(f"{folder}/edited.v", patch, set(args.held))
    if not proved:
        fail(f"ABC refutes the edited database at {len(failing)} of {count} endpoints, such as "
             f"{' '.join(failing[:5])}")
    print(f"eco_apply: ABC proves the edited database at all {count} endpoints of the patch")

    # ------------------------------------------------------------------
    # Touched nets lose their wires
    # ------------------------------------------------------------------
    touched = []
    for net in block.getNets():
        if net.isSpecial() or connections.get(net.getName()) == pins_of(net):
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
        touched.append(net.getName())
    touched.sort()
    Path(args.touched).write_text("\n".join(touched) + "\n")

    changed = len(edit.added) + len(moved)
    report = {
        "revision": args.name,
        "cells_added": len(edit.added),
        "cells_moved": len(moved),
        "cells_removed": len(edit.removed),
        "registers_added": [inst.getName() for inst in new_flops.values()],
        "registers_removed": comparison.removed,
        "endpoints": [f"{name}{'/' + pin if pin else ''}" for _, name, pin, _ in comparison.endpoints],
        "named_nets_driven_anew": sorted(patch.redriven),
        "nets_touched": len(touched),
        "base_flavour_changed": flavour_changed,
        "fill_removed": len(fillers) - restored,
        "fill_added": refilled,
        "added": sorted(inst.getName() + " " + inst.getMaster().getName() for inst in edit.added),
        "removed": sorted(edit.removed),
    }
    Path(args.report).write_text(json.dumps(report, indent=2) + "\n")
    print(f"eco_apply: {len(edit.added)} cells added, {len(moved)} moved, {len(edit.removed)} removed, "
          f"{len(touched)} nets touched")
    if changed > args.limit:
        fail(f"{changed} cells added or moved, over the limit of {args.limit}")
    odb.write_db(design.getDb(), args.out)


main()

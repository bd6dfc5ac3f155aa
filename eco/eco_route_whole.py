# ============================================================================
# eco_route_whole.py : touched nets routed again in the whole database
# ============================================================================

# The detailed route runs on the whole placed revision, so that it applies
# every rule against every wire. Untouched nets keep the base's guides, and
# the touched nets get new ones from a global route. Two ways of treating
# the untouched nets' wires (--reroute):
#   touched  they keep their wires, and the router works incrementally,
#            routing the nets that have no wire and ripping up a neighbour
#            only where a violation asks for it. A held net whose wire
#            crosses a new cell on M1, V1 or M2 would short a new pin or
#            block its access, so it is released: its wire goes and it is
#            routed again with the touched nets. The routed nets' guides
#            come from a complete global route, after which every other
#            net's guides are put back as the base left them. (An
#            incremental global route, global_route -start_incremental and
#            -end_incremental with the nets marked dirty, gave none of ECO
#            2's 55 touched nets a guide on run R3, so the detailed router
#            left them undrawn and sign-off found them open.) A pin for
#            which the router finds no access point
#            (DRT-1231) stops the route; the nets of the pins named in
#            --access-pins are released too, so a rerun gets past them.
#   all      every signal and clock wire goes, and the detailed route draws
#            them all again inside the base's guides, as the flow's own
#            detailed route does after global routing. The untouched nets
#            keep their global routes, so their layers and corridors, but
#            not their exact tracks.

import argparse
import json
import re
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

PIN_LAYERS = {"M1", "V1", "M2"}


def fail(message):
    sys.exit(f"eco_route: {message}")


def overlaps(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


def wire_shapes(wire):
    """Rectangles of a routed wire by layer, vias broken into their layers."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                dx = shape.xMin() - outline.xMin()
                dy = shape.yMin() - outline.yMin()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), odb.Rect(box.xMin() + dx, box.yMin() + dy,
                                                                box.xMax() + dx, box.yMax() + dy)))
            else:
                shapes.append((shape.getTechLayer(), shape.getBox()))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--cells", required=True,
                        help="the edit's report, whose 'added' and 'base_sized' lists name the new and sized cells")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--iterations", type=int, default=30)
    parser.add_argument("--reroute", choices=["touched", "all"], default="all")
    parser.add_argument("--access-pins", help="file of pins (instance/pin) that the router found no access "
                        "point for in an earlier attempt, whose nets are released")
    parser.add_argument("--drc", required=True)
    parser.add_argument("--released", required=True, help="file for the released nets' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    touched = set(Path(args.touched).read_text().split())
    for name in touched:
        if block.findNet(name) is None:
            fail(f"touched net {name} is not in the database")

    # ------------------------------------------------------------------
    # Held nets across the new cells
    # ------------------------------------------------------------------
    # Base cells that the edit sized have new outlines and pins too.
    report = json.loads(Path(args.cells).read_text())
    added = [entry.split()[0] for entry in report["added"] + report.get("base_sized", [])]
    outlines = []
    for name in added:
        inst = block.findInst(name)
        if inst is None:
            fail(f"new cell {name} is not in the database")
        outlines.append(inst.getBBox())
    if not outlines:
        fail("the edit's report names no new cell")
    released = set()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        # The guides cover the wire, in coarse boxes, and sift the nets first.
        if not any(overlaps(guide.getBox(), box) for guide in net.getGuides() for box in outlines):
            continue
        if any(layer.getName() in PIN_LAYERS and overlaps(shape, box)
               for layer, shape in wire_shapes(net.getWire()) for box in outlines):
            released.add(net.getName())
    if args.access_pins and Path(args.access_pins).exists():
        for pin in Path(args.access_pins).read_text().split():
            # The router's messages escape the brackets of a name.
            inst_name, _, term_name = pin.rpartition("/")
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
            iterm = inst.findITerm(term_name) if inst else None
            if iterm is None or iterm.getNet() is None:
                fail(f"pin {pin} of --access-pins is not a connected pin of the database")
            if iterm.getNet().getName() not in touched:
                released.add(iterm.getNet().getName())
    Path(args.released).write_text("".join(f"{name}\n" for name in sorted(released)))
    print(f"eco_route: {len(touched)} touched nets, {len(released)} held nets released across "
          f"{len(outlines)} new cells: {' '.join(sorted(released))}", flush=True)

    # ------------------------------------------------------------------
    # Guides: new ones for the routed nets, the base's for the rest
    # ------------------------------------------------------------------
    routed = touched | released
    # The layers and adjustments of the flow's global route
    # (flow/config.mk, flow/route_prepare.tcl)
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    design.evalTclString("set_global_routing_layer_adjustment M2 0.55")
    design.evalTclString("set_global_routing_layer_adjustment M3 0.35")
    design.evalTclString("set_global_routing_layer_adjustment M4-M7 0.20")
    kept = {}
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        kept[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                                guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
    for name in routed:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    if args.reroute == "all":
        cleared = 0
        for net in block.getNets():
            if not net.isSpecial() and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                cleared += 1
        print(f"eco_route: wires of {cleared} untouched nets removed, to be drawn again in their guides", flush=True)

    design.evalTclString("global_route -allow_congestion -verbose")
    unguided = sorted(name for name, guides in kept.items() if not guides and block.findNet(name).getGuides())
    if unguided:
        print(f"eco_route: {len(unguided)} untouched nets had no guides in the base and keep the new "
              f"global route's: {' '.join(unguided[:20])}", flush=True)
    for name, guides in kept.items():
        if not guides:
            continue
        net = block.findNet(name)
        net.clearGuides()
        for layer, via_layer, box, congested, jumper, to_term in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
    print(f"eco_route: global route of {len(routed)} nets, guides of {len(kept)} nets restored "
          f"({(time.time() - started) / 60:.1f} min)", flush=True)

    def pin_count(net):
        return len(list(net.getITerms())) + len(list(net.getBTerms()))

    unguided = sorted(name for name in routed if pin_count(block.findNet(name)) > 1
                      and not block.findNet(name).getGuides())
    if unguided:
        fail(f"{len(unguided)} nets to be routed have no guide after the global route: {' '.join(unguided[:20])}")

    # ------------------------------------------------------------------
    # Fill cells out for the route
    # ------------------------------------------------------------------
    # The flow fills its rows after the detailed route, so the base's wires
    # were drawn without the fill cells, whose M1 obstructions (the decap
    # cells') the router would read as violations against them. The
    # revision's fill, as the edit left it, goes back after the route.
    fillers = []
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == "CORE_SPACER":
            fillers.append((inst.getName(), inst.getMaster(), *inst.getLocation(), inst.getOrient()))
            odb.dbInst_destroy(inst)
    print(f"eco_route: {len(fillers)} fill cells taken out for the route", flush=True)

    # ------------------------------------------------------------------
    # Held clock nets' non-default rules off for the route
    # ------------------------------------------------------------------
    # The tree's nets carry the tree builder's non-default rules (double
    # spacing). Read back from the database, their wires break that spacing
    # where they reach their pins beside a rail: in the trial route of ECO 2
    # on run R3, 707 of the 711 markers named a net with such a rule, and the
    # one read in full had 18 nm between the wire and the M1 rail, the
    # layer's default spacing and half the rule's. The base's own route drew
    # those wires and ended with no violation, and sign-off's layout check
    # passes them. A held net is not drawn again, so its rule only makes
    # the router rip up its neighbours over it: the rule is taken off the
    # held nets for the route and put back on before the database is
    # written. Nets that are routed again keep their rules.
    rules_off = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.isSpecial() or net.getName() in routed or net.getWire() is None:
            continue
        rules_off.append((net, rule))
        net.setNonDefaultRule(None)
    kept_rules = sorted(name for name in routed if block.findNet(name).getNonDefaultRule() is not None)
    print(f"eco_route: non-default rules taken off {len(rules_off)} held nets for the route; "
          f"{len(kept_rules)} routed nets keep theirs: {' '.join(kept_rules)}", flush=True)

    # ------------------------------------------------------------------
    # Detailed route of the whole database
    # ------------------------------------------------------------------
    design.evalTclString(f"set_thread_count {args.threads}")
    # A marker report after every pass (route_drc.rpt-N), so that where the
    # violations lie can be read while the route runs.
    try:
        design.evalTclString(f"detailed_route -output_drc {args.drc} -droute_end_iter {args.iterations} "
                             f"-drc_report_iter_step 1 -verbose 1")
    except Exception as error:
        print(f"eco_route: the detailed route stopped: {error}", flush=True)
        sys.exit(4)

    for net, rule in rules_off:
        net.setNonDefaultRule(rule)
    print(f"eco_route: non-default rules of {len(rules_off)} held nets put back", flush=True)

    for name, master, x, y, orient in fillers:
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    design.evalTclString("global_connect")
    design.evalTclString("check_placement")
    print(f"eco_route: {len(fillers)} fill cells back", flush=True)

    report = Path(args.drc).read_text() if Path(args.drc).exists() else None
    if report is None:
        fail(f"the router wrote no marker report ({args.drc})")
    violations = len(re.findall(r"^\s*violation type", report, re.MULTILINE))
    # Every net with two pins or more must have a wire, whether or not it
    # has guides: a net without guides is one that the router never saw.
    unrouted = sorted(net.getName() for net in block.getNets()
                      if not net.isSpecial() and net.getWire() is None and pin_count(net) > 1)
    odb.write_db(block.getDb(), args.out if not (violations or unrouted) else args.out + ".failed")
    print(f"eco_route: {violations} violations after the detailed route, {len(released)} held nets released, "
          f"{len(unrouted)} nets of two pins or more without wires ({(time.time() - started) / 60:.1f} min)")
    if unrouted:
        fail(f"unrouted: {' '.join(unrouted[:20])}")
    if violations:
        fail(f"{violations} violations left, listed in {args.drc}")


main()

# ----------------------------------------------------------------------------
# eco_route_held.py
# Routing of only the nets that an ECO changed, on the routed block: an
# experiment, not in make's path
#
#   openroad -python -exit flow/eco_route_held.py IN.odb OUT.odb
#
# TSO_BUILD and TSO_THREADS as for every stage (flow/setup.tcl).
# ----------------------------------------------------------------------------
#
# The ECO's routing stage (eco_route.tcl) removes every wire and routes the
# block afresh, so that the ECO's repairs are signed on a routing they were
# not made for (run signoff-2). This script tries to route the changed nets
# alone. Every net that keeps its wires is shown to the router as a special
# net: its shapes are copied into special wires, which the router treats as
# fixed, while its own routed wire stays in the database untouched. The
# router then routes only the nets that have no wire. Afterwards the
# special wires are removed, the nets are regular again, and each kept wire
# is compared with its copy from before: a kept wire that changed stops the
# stage.
#
# It has not converged (run eco-3, runs/eco-3.rst): guided by the global
# router, which does not count the held wires, the detailed router stalled
# at 83 violations and then outgrew the machine; guided by the box of each
# net's pins, as below, it met about 10,000 violations in its first pass.
# A conflict between a held wire and a new cell's pins is between two fixed
# shapes, which the router neither reports nor mends: the nets over new
# cells would have to be released as well. It stays here for that next try.

import hashlib
import os
import sys
import time

import odb
from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
if len(sys.argv) < 3:
    sys.exit("usage: eco_route_held.py IN.odb OUT.odb")
in_db, out_db = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs a Tcl command; a Tcl error stops the stage."""
    status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {result}")
    return result


tcl(f"source {flow_dir}/setup.tcl")
build_dir = tcl("set build_dir")
design.readDb(in_db)
block = design.getBlock()


def log(message):
    print(f"eco_route: {message}", flush=True)


def wire_digest(wire):
    """Digest of a wire's opcodes and data, as the database holds them."""
    digest = hashlib.sha1()
    for index in range(wire.length()):
        digest.update(f"{wire.getOpcode(index)},{wire.getData(index)};".encode())
    return digest.hexdigest()


def hold_as_special(net):
    """Copies the net's wire into special wires and marks the net special."""
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise RuntimeError(f"{net.getName()}: block via {shape.getVia().getName()} in a wire")
                point = path_shape.point
                sbox = odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
                box = shape.getBox()
                if (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()) != \
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    raise RuntimeError(f"{net.getName()}: via {via.getName()} copied to the wrong place")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, path_shape.layer, box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    # Rules and the pins that a wire names carry no shape of their own.
    # Patches (RECT) are not among the path shapes: they stand relative to
    # the last point, on the layer of the path there.
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, point = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            wire = net.getWire()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            odb.dbSBox_create(swire, layer, point[0] + dx1, point[1] + dy1,
                              point[0] + dx2, point[1] + dy2, "NONE")
            shapes += 1
        elif opcode not in (odb.dbWireDecoder.RULE, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} not handled")
    # The router reads the guides of special nets too, and stops on them
    # (DRT-0218) where they no longer meet the pins; a held net needs none.
    net.clearGuides()
    net.setSpecial()
    return shapes


# The guides of a changed net are the box of its pins, widened by two
# global-routing cells, on every routing layer up to the top one. The
# global router does not serve here: it skips special nets, and the wires of
# the held nets, set as obstructions, took 1.5% of its capacity where they
# fill about half of the tracks; guided by it, the detailed router met 2,578
# violations in its first pass, stuck at 83 in its guide-bound passes, and
# outgrew the machine in its first pass beyond them.
grid = block.getGCellGrid()
grid_x, grid_y = grid.getGridX(), grid.getGridY()
die = block.getDieArea()
top_layer = tcl("set route_top_layer")
routing_layers = []
for layer in block.getDb().getTech().getLayers():
    if layer.getType() == "ROUTING":
        routing_layers.append(layer)
        if layer.getName() == top_layer:
            break


def snap(values, low, high, margin):
    """Grid lines around [low, high], MARGIN cells further out on each side."""
    below = [v for v in values if v <= low]
    above = [v for v in values if v >= high]
    start = values.index(below[-1]) if below else 0
    end = values.index(above[0]) if above else len(values) - 1
    return values[max(0, start - margin)], values[min(len(values) - 1, end + margin)]


def grid_box(box, margin):
    x1, x2 = snap(grid_x, box[0], box[2], margin)
    y1, y2 = snap(grid_y, box[1], box[3], margin)
    x2 = min(x2 if x2 > x1 else x1 + grid_x[1], die.xMax())
    y2 = min(y2 if y2 > y1 else y1 + grid_y[1], die.yMax())
    return odb.Rect(x1, y1, x2, y2)


def make_guides(net):
    pins = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
    pins = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in pins]
    span = (min(p[0] for p in pins), min(p[1] for p in pins), max(p[2] for p in pins), max(p[3] for p in pins))
    net.clearGuides()
    # The lowest layer carries the cells' pins and no signal wires: it is
    # guided only in the cells around each pin, so that the router reaches
    # the pins from above.
    for pin in pins:
        odb.dbGuide.create(net, routing_layers[0], routing_layers[1], grid_box(pin, 0), False)
    box = grid_box(span, 2)
    for index, layer in enumerate(routing_layers[1:], start=1):
        upper = routing_layers[min(index + 1, len(routing_layers) - 1)]
        odb.dbGuide.create(net, layer, upper, box, False)


def route_changed(label):
    """Routes every regular net without a wire; the others are held."""
    held = {}
    open_nets = []
    shapes = 0
    start = time.time()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                open_nets.append(net)
            continue
        held[net.getName()] = (net, wire_digest(wire))
    for net, _ in held.values():
        shapes += hold_as_special(net)
    log(f"{label}: {len(held)} nets held with {shapes} shapes, "
        f"{len(open_nets)} nets to route ({time.time() - start:.0f} s)")
    for net in open_nets:
        make_guides(net)
    unguided = [net.getName() for net in open_nets if len(net.getGuides()) == 0]
    if unguided:
        raise RuntimeError(f"{len(unguided)} nets to route have no guides, first {unguided[:5]}")

    tcl(f"detailed_route -droute_end_iter [set route_end_iteration] "
        f"-output_drc {build_dir}/logs/eco_drc_{label}.rpt -verbose 1")

    changed = []
    for name, (net, digest) in held.items():
        net.destroySWires()
        net.clearSpecial()
        wire = net.getWire()
        if wire is None or wire_digest(wire) != digest:
            changed.append(name)
    if changed:
        raise RuntimeError(f"{len(changed)} held wires changed in routing, first {changed[:5]}")
    unrouted = [net.getName() for net in open_nets if net.getWire() is None]
    if unrouted:
        raise RuntimeError(f"{len(unrouted)} nets left without a wire, first {unrouted[:5]}")
    log(f"{label}: {len(open_nets)} nets routed, {len(held)} held wires unchanged")


tcl("set_routing_layers -signal $route_bottom_layer-$route_top_layer "
    "-clock $clock_bottom_layer-$route_top_layer")
route_changed("eco")

# Antenna repair: the nets that get a diode lose their wires and are routed
# again the same way, up to three rounds.
for round_index in range(3):
    if tcl("check_antennas") in ("0", ""):
        break
    before = {inst.getName() for inst in block.getInsts()}
    tcl("repair_antennas")
    tcl("global_connect")
    touched = set()
    for inst in block.getInsts():
        if inst.getName() in before:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial() and net.getWire() is not None:
                touched.add(net.getName())
    for name in touched:
        odb.dbWire_destroy(block.findNet(name).getWire())
    log(f"antenna round {round_index}: {len(touched)} nets with new diodes lose their wires")
    route_changed(f"antenna{round_index}")
antennas = tcl("check_antennas")
log(f"antenna violations after routing: {antennas}")

# Fill
fillers = " ".join(f"{cell}_ASAP7_75t_{vt}" for vt in ("L", "R", "SL")
                   for cell in ("DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"))
tcl(f"filler_placement {{{fillers}}}")
tcl("global_connect")
tcl("check_placement -verbose")
design.writeDb(out_db)
log(f"wrote {out_db}")

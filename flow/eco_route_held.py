# ----------------------------------------------------------------------------
# eco_route_held.py
# Routing of only the nets that an ECO changed, on the routed block: an
# experiment, not in make's path
#
#   openroad -python -exit flow/eco_route_held.py IN.odb OUT.odb BEFORE.odb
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
# It has not converged (run eco-3, runs/eco-3.rst). Its last form, below,
# releases the held nets that run over new, moved or resized cells (a held
# wire over such a cell's pins is a conflict between two fixed shapes, which
# the router neither reports nor mends) and takes its guides from the global
# router; it left 32 violations after eleven passes (try f), where guides
# from each net's pin box had left about 10,000 after the first. It stays
# here, outside make's path, for the next try.

import hashlib
import os
import sys
import time

import odb
from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
if len(sys.argv) < 4:
    sys.exit("usage: eco_route_held.py IN.odb OUT.odb BEFORE.odb")
in_db, out_db, before_db = sys.argv[1], sys.argv[2], sys.argv[3]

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


# A held wire over a new or changed cell meets that cell's pins as one
# fixed shape against another, which the router neither reports nor mends.
# Every net with a wire shape on the lowest two layers or the via between
# them over such a cell (widened by BUCKET_MARGIN) is released and routed
# again with the changed nets.
BUCKET = 5000
BUCKET_MARGIN = 200
LOW_LAYERS = ("M1", "V1", "M2")


def changed_cells():
    """Cells that are new, moved or of another master than in BEFORE.odb."""
    before = odb.dbDatabase.create()
    odb.read_db(before, before_db)
    places = {inst.getName(): (inst.getMaster().getName(), inst.getLocation())
              for inst in before.getChip().getBlock().getInsts()}
    cells = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" and not master.getType().startswith("CORE"):
            continue
        old = places.get(inst.getName())
        if old is None or old[0] != master.getName() or list(old[1]) != list(inst.getLocation()):
            cells.add(inst.getName())
    before.destroy(before)
    return cells


def changed_cell_boxes(cells):
    buckets = {}
    for name in cells:
        box = block.findInst(name).getBBox()
        x1, y1 = box.xMin() - BUCKET_MARGIN, box.yMin() - BUCKET_MARGIN
        x2, y2 = box.xMax() + BUCKET_MARGIN, box.yMax() + BUCKET_MARGIN
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                buckets.setdefault((bx, by), []).append((x1, y1, x2, y2))
    return buckets


def over_changed_cell(net, buckets):
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None or via.getBottomLayer().getName() not in ("M1",):
                    continue
            elif path_shape.layer.getName() not in LOW_LAYERS:
                continue
            box = shape.getBox()
            for bx in range(box.xMin() // BUCKET, box.xMax() // BUCKET + 1):
                for by in range(box.yMin() // BUCKET, box.yMax() // BUCKET + 1):
                    for x1, y1, x2, y2 in buckets.get((bx, by), ()):
                        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                            return True
    return False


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
    cells = changed_cells()
    buckets = changed_cell_boxes(cells)
    cells = len(cells)
    released = [name for name, (net, _) in held.items() if over_changed_cell(net, buckets)]
    for name in released:
        net, _ = held.pop(name)
        odb.dbWire_destroy(net.getWire())
        open_nets.append(net)
    log(f"{label}: {len(released)} nets over the {cells} changed cells released")
    for net, _ in held.values():
        shapes += hold_as_special(net)
    log(f"{label}: {len(held)} nets held with {shapes} shapes, "
        f"{len(open_nets)} nets to route ({time.time() - start:.0f} s)")
    # Guides from the global router, which routes the open nets only.
    tcl("set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment")
    tcl(f"global_route -congestion_iterations $route_congestion_iterations -allow_congestion "
        f"-congestion_report_file {build_dir}/logs/eco_grt_{label}.rpt")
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

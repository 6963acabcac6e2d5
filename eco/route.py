import os
import sys

import odb
from openroad import Design, Tech

# The detailed router, run on the whole routed database, reworked every net in its first pass and left 19,004
# nets broken (runs/release-1.1.rst). Here it sees only the nets that the ECO changed. In a scratch session the
# wires of every other net become special wires, which the router keeps as they are and routes around. The new
# wires are then written out and encoded into the placed database, whose other wires are never touched.

build = os.environ["ECO_BUILD"]
step = os.environ["ECO_STEP"]


def changed_nets():
    names = []
    with open(os.path.join(build, "7_1_place_changes.tsv")) as table:
        for line in table:
            kind, name, _ = line.rstrip("\n").split("\t")
            if kind == "net":
                names.append(name)
    if not names:
        sys.exit("no changed net in 7_1_place_changes.tsv")
    return names


# The Tech object owns the database, so it is kept for the whole session.
def read_design():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(build, "7_1_place.odb"))
    return tech, design, design.getBlock()


# SPECIAL WIRES
# Every shape of a net's wire, vias included, becomes a special box of that net, so the router keeps the same
# spacing to it as to the wire. The router refuses guides on a special net, so they are dropped, and it crashed
# writing access points for the pins of such nets, so those pins are disconnected in this scratch session.
def make_special(block, keep):
    nets = 0
    boxes = 0
    print(f"signal nets in the block: {len(block.getNets())}")
    for net in block.getNets():
        if net.isSpecial() or net.getName() in keep:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                boxes += 1
        odb.dbWire_destroy(wire)
        net.clearGuides()
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        net.setSpecial()
        nets += 1
    print(f"nets held as special wires: {nets}, boxes {boxes}")


# WIRES IN DEF
# The routed nets are carried from the scratch session to the placed database in the router's own DEF, which
# holds them as paths of points, vias and patch rectangles, and are encoded again as odb's DEF reader would.
def net_routes(def_file, names):
    routes = {}
    wanted = set(names)
    with open(def_file) as file:
        text = file.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        body = entry[:entry.rindex(";")]
        if "+ ROUTED" not in body:
            sys.exit(f"{name} has no routing in {def_file}")
        routing = body[body.index("+ ROUTED") + len("+ ROUTED"):]
        routing = routing.split(" + ")[0]
        routes[name] = " ".join(routing.split())
    missing = wanted - set(routes)
    if missing:
        sys.exit(f"no routing for {sorted(missing)} in {def_file}")
    return routes


def encode(block, net, routing):
    tech = block.getDb().getTech()
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    layer_next = True
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if layer_next:
            layer = tech.findLayer(token)
            if layer is None:
                sys.exit(f"{net.getName()}: unknown layer {token}")
            encoder.newPath(layer, "ROUTED")
            layer_next = False
            index += 1
        elif token == "NEW":
            layer_next = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                sys.exit(f"{net.getName()}: point {values} not read")
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                sys.exit(f"{net.getName()}: rectangle not read at {tokens[index:index + 7]}")
            encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
            index += 7
        else:
            via = tech.findVia(token)
            if via is None:
                sys.exit(f"{net.getName()}: {token} is not a via of the technology")
            encoder.addTechVia(via)
            index += 1
    encoder.end()


names = changed_nets()
if step == "route":
    tech, design, block = read_design()
    make_special(block, set(names))
    design.evalTclString("set_thread_count 8")
    command = (f"detailed_route -droute_end_iter 64 -output_drc {build}/7_2_route_drc.rpt "
               "-drc_report_iter_step 1 -verbose 1")
    result = design.evalTclString("if {[catch {" + command + "} message]} { set message } else { set message routed }")
    if result != "routed":
        sys.exit(f"detailed_route failed: {result}")
    for name in names:
        if block.findNet(name).getWire() is None:
            sys.exit(f"the router left {name} without a wire")
    design.evalTclString(f"write_def {build}/7_2_route_scratch.def")
    print(f"routed {len(names)} nets, DEF written to {build}/7_2_route_scratch.def")
elif step == "splice":
    routes = net_routes(os.path.join(build, "7_2_route_scratch.def"), names)
    tech, design, block = read_design()
    for name in names:
        net = block.findNet(name)
        if net.getWire() is not None:
            sys.exit(f"{name} already has a wire in the placed database")
        encode(block, net, routes[name])
    unrouted = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        sys.exit(f"nets without a wire: {unrouted[:10]}")

    # The spliced database must give the router's routing of each net back, word for word.
    design.evalTclString(f"write_def {build}/7_2_route_spliced.def")
    again = net_routes(os.path.join(build, "7_2_route_spliced.def"), names)
    differing = [name for name in names if again[name] != routes[name]]
    if differing:
        sys.exit(f"the spliced wires of {differing} differ from the router's")
    os.remove(os.path.join(build, "7_2_route_spliced.def"))
    design.evalTclString("check_antennas")
    design.writeDb(os.path.join(build, "7_2_route.odb"))
    print(f"wires of {len(names)} nets encoded as routed; every connected signal net has a wire")
else:
    sys.exit(f"unknown step {step}")

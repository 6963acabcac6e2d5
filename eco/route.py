import os
import re
import sys

import odb
from openroad import Design, Tech

# The detailed router, run on the whole routed database, reworked every net in its first pass and left 19,004
# nets broken (runs/eco1.rst). Here it sees only the nets that the ECO changed. In a scratch session the wires of
# every other net become special wires, which the router keeps as they are and routes around. The new wires are
# then written out and encoded into the placed database, whose other wires are never touched.
#
# Against special wires the router does not judge every rule: its first result left two M3 corner-spacing
# markers beside held wires that its own checker finds once they are regular wires again. So the spliced
# database is checked (ECO_STEP=check) with the router's checker around each changed net, in a session where
# every wire is regular. Each marker that names a changed net or an ECO cell becomes a keep-out on its layer,
# and the changed nets are routed again with the keep-outs in the scratch session (eco/eco.mk runs the rounds).

build = os.environ["ECO_BUILD"]
step = os.environ["ECO_STEP"]
KEEPOUTS = os.path.join(build, "7_2_route_keepouts.tsv")
# A keep-out covers the marker and one M3 pitch (36 nm) round it, so that the wire moves off that track's end.
KEEPOUT_GROWTH = 36


def changes(wanted):
    names = []
    with open(os.path.join(build, "7_1_place_changes.tsv")) as table:
        for line in table:
            kind, name, _ = line.rstrip("\n").split("\t")
            if kind == wanted:
                names.append(name)
    if not names:
        sys.exit(f"no {wanted} row in 7_1_place_changes.tsv")
    return names


def changed_nets():
    return changes("net")


# KEEP-OUTS
# Rows of layer and box in database units, one for each marker of an earlier round.
def read_keepouts():
    if not os.path.exists(KEEPOUTS):
        return []
    rows = []
    with open(KEEPOUTS) as table:
        for line in table:
            layer, *box = line.split()
            rows.append((layer, [int(value) for value in box]))
    return rows


def add_keepouts(block):
    tech = block.getDb().getTech()
    rows = read_keepouts()
    for layer, box in rows:
        if tech.findLayer(layer) is None:
            sys.exit(f"keep-out on unknown layer {layer}")
        odb.dbObstruction_create(block, tech.findLayer(layer), *box)
    print(f"keep-outs from earlier rounds: {len(rows)}")


def wire_box(net):
    xs = []
    ys = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            xs += [shape.shape.xMin(), shape.shape.xMax()]
            ys += [shape.shape.yMin(), shape.shape.yMax()]
    return min(xs), min(ys), max(xs), max(ys)


# The router's report: a line "violation type: ...", then "srcs: net:A inst:B ...", then
# "bbox = (x, y) - (x, y) on Layer L".
def read_markers(report):
    markers = []
    with open(report) as file:
        lines = [line.strip() for line in file if line.strip()]
    index = 0
    while index < len(lines):
        if not lines[index].startswith("violation type:"):
            sys.exit(f"{report}: line not read: {lines[index]}")
        kind = lines[index].split(":", 1)[1].strip()
        if not lines[index + 1].startswith("srcs:") or not lines[index + 2].startswith("bbox = "):
            sys.exit(f"{report}: marker not read at {lines[index:index + 3]}")
        sources = [source.split(":", 1)[1].replace("\\", "") for source in lines[index + 1].split()[1:]]
        coordinates, layer = lines[index + 2][len("bbox = "):].split(" on Layer ")
        numbers = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", coordinates)
        if len(numbers) != 4:
            sys.exit(f"{report}: box not read: {lines[index + 2]}")
        markers.append((kind, sources, layer.strip(), [float(value) for value in numbers]))
        index += 3
    return markers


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
    add_keepouts(block)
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
elif step == "check":
    # The spliced database as every later stage reads it: every wire regular. The router's checker runs on each
    # changed net's box, grown by 0.5 um, and a marker counts when it names a changed net or an ECO cell.
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(build, "7_2_route.odb"))
    block = design.getBlock()
    design.evalTclString("set_thread_count 8")
    ours = set(names) | set(changes("added"))
    found = []
    for name in names:
        box = wire_box(block.findNet(name))
        box = [box[0] - 500, box[1] - 500, box[2] + 500, box[3] + 500]
        report = os.path.join(build, f"7_2_route_check_{name}.rpt")
        if os.path.exists(report):
            os.remove(report)
        result = design.evalTclString(
            "if {[catch {drt::check_drc -box {" + " ".join(str(value) for value in box) + "} -output_file " + report
            + "} message]} { set message } else { set message checked }")
        if result != "checked" or not os.path.exists(report):
            sys.exit(f"the router's checker did not run on {name}: {result}")
        for kind, sources, layer, numbers in read_markers(report):
            if ours & set(sources):
                found.append((kind, " ".join(sources), layer, numbers))
    # The same marker can lie in the boxes of several nets.
    found = sorted(set((kind, sources, layer, tuple(numbers)) for kind, sources, layer, numbers in found))
    dbu = block.getDbUnitsPerMicron()
    with open(os.path.join(build, "7_2_route_check.tsv"), "w") as table:
        table.write("type\tsources\tlayer\tbox_um\n")
        for kind, sources, layer, numbers in found:
            table.write(f"{kind}\t{sources}\t{layer}\t{' '.join(f'{value:.4f}' for value in numbers)}\n")
    print(f"markers naming a changed net or an ECO cell: {len(found)}")
    if found:
        rows = read_keepouts()
        for kind, sources, layer, numbers in found:
            box = [round(value * dbu) for value in numbers]
            rows.append((layer, [box[0] - KEEPOUT_GROWTH, box[1] - KEEPOUT_GROWTH,
                                 box[2] + KEEPOUT_GROWTH, box[3] + KEEPOUT_GROWTH]))
            print(f"MARKER {kind} {sources} on {layer} at {numbers}")
        with open(KEEPOUTS, "w") as table:
            for layer, box in rows:
                table.write(f"{layer} {' '.join(str(value) for value in box)}\n")
        sys.exit(f"{len(found)} markers name the ECO's nets or cells; keep-outs written to {KEEPOUTS}")
else:
    sys.exit(f"unknown step {step}")

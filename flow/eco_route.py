# Route the touched nets of a metal-only ECO with every other net held

import json
import os
import re
import subprocess
import sys

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
kit = os.environ["KIT_DIR"]
neighbour_file = f"{build}/neighbour_nets.txt"
rerouted_file = f"{build}/rerouted_nets.txt"
FREED = 3
ANTENNA = 4
BLOCKED = 5
antenna_file = f"{build}/antenna_pins.txt"
blocked_file = f"{build}/blocked_spares.txt"

# Run the routing rounds, each in a session of its own
# A round that ends with violations between a touched net and a held one frees the held signal nets
# involved and asks for another round, in which they are routed again with the touched ones. Clock nets
# are never freed, and the number of freed nets is bounded.
if "ECO_ROUTE_ROUND" not in os.environ:
    # The neighbours freed in an earlier pass are freed again from the first round
    open(neighbour_file, "a").close()
    for round_number in range(1, int(os.environ.get("ECO_ROUTE_ROUNDS", "4")) + 1):
        print(f"eco_route: round {round_number}", flush=True)
        child = subprocess.run(["openroad", "-python", "-exit", "-threads", os.environ.get("NUM_THREADS", "8"), __file__],
                               env=dict(os.environ, ECO_ROUTE_ROUND=str(round_number)))
        if child.returncode != FREED:
            sys.exit(child.returncode)
    sys.exit("eco_route: FAIL violations remain after the last round")

import odb
from openroad import Design, Tech

# Read patches from the raw wire
# The decoder gives a patch's corners only through reference arguments, which Python cannot pass, so
# they are taken from the encoded data: a RECT word holds the first offset and three operand words follow.
RAW_RECT = 14
RAW_OPERAND = 11


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RAW_RECT:
            operands = [wire.getOpcode(index + offset) & 0x1F for offset in (1, 2, 3)]
            if operands != [RAW_OPERAND] * 3:
                sys.exit(f"eco_route: unexpected patch encoding on {wire.getNet().getName()}")
            rects.append([wire.getData(index + offset) for offset in range(4)])
    return rects


def patches(wire):
    # Place each patch at the point before it, on the layer of its path
    offsets = raw_rects(wire)
    placed = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets.pop(0)
            placed.append((decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return placed


# Read the patched design into a scratch session
# The router moves wires of nets that it was not asked to route, whatever their wire type, so every
# other net is made special here, with its wiring as special wires. This session is thrown away, and only
# the new wiring of the touched nets leaves it.
tech = Tech()
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{build}/patched.def")
block = design.getBlock()
touched = set(open(f"{build}/touched_nets.txt").read().split())
neighbours = set(open(neighbour_file).read().split())
print(f"eco_route: {len(touched)} touched nets and {len(neighbours)} freed neighbours to route")
for name in sorted(neighbours):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
touched |= neighbours

# Hold every other net in place
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in touched or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                odb.dbSBox.create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1

    # Add the patches, which the path walk leaves out
    for layer, x1, y1, x2, y2 in patches(wire):
        odb.dbSBox.create(special, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "NONE")
        shapes += 1
    odb.dbWire.destroy(wire)
missing = touched - {net.getName() for net in block.getNets()}
if missing:
    sys.exit(f"eco_route: touched nets not in the design: {sorted(missing)}")
print(f"eco_route: held {held} nets as {shapes} special shapes")

# Route the touched nets
threads = os.environ.get("NUM_THREADS", "8")
adjustments = os.environ["GRT_LAYER_ADJUSTMENTS"].split()
commands = [
    f"set_thread_count {threads}",
    f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}",
]
commands += [f"set_global_routing_layer_adjustment {layer} {value}" for layer, value in zip(adjustments[::2], adjustments[1::2])]
commands += [
    "global_route",
    f"detailed_route -output_drc {build}/reports/metal_eco_drc.rpt -droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', '20')} -verbose 1",
]
for command in commands:
    print(f"eco_route: {command}")
    design.evalTclString(command)

# Name the spares with a pin of the given nets within 15 um of a point
def spares_near(names, x, y):
    spares = set()
    reach = 15 * block.getDbUnitsPerMicron()
    for name in names:
        net = block.findNet(name)
        if net is None:
            continue
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            inside = box.xMin() - reach <= x <= box.xMax() + reach and box.yMin() - reach <= y <= box.yMax() + reach
            if inside and iterm.getInst().getName().startswith("spare_"):
                spares.add(iterm.getInst().getName())
    return spares


# Stop on any violation that the router leaves
report = f"{build}/reports/metal_eco_drc.rpt"
if not os.path.exists(report):
    sys.exit(f"eco_route: {report} was not written")
text = open(report).read()
print(f"eco_route: {text.count('violation type')} routing violations")
if text.strip():
    blocking = set()
    blocked = set()
    for sources, corners in re.findall(r"srcs:(.*)\n\s*bbox = \(([^)]*)\)", text):
        names = re.findall(r"net:(\S+)", sources)
        x, y = (round(float(value) * block.getDbUnitsPerMicron()) for value in corners.split(","))
        if all(name in touched for name in names):
            # Two touched nets that the router cannot keep apart meet at a spare's pins, which the next pass
            # leaves out
            spares = spares_near(names, x, y)
            if spares:
                print(f"eco_route: violation between touched nets at the pins of {' '.join(sorted(spares))}")
                blocked |= spares
            continue
        for name in names:
            net = block.findNet(name)
            if name in touched or net is None:
                continue
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None:
                # A clock net is never freed. Where the touched net meets it at a spare's pin, that spare is
                # left out of the next pass, so that the change takes the next nearest one.
                spares = spares_near([other for other in names if other in touched], x, y)
                if not spares:
                    sys.exit(f"eco_route: FAIL violation against the clock net {name}, which is never freed, see {report}")
                print(f"eco_route: violation against the clock net {name} at the pins of {' '.join(sorted(spares))}")
                blocked |= spares
                continue
            blocking.add(name)
    limit = int(os.environ.get("ECO_NEIGHBOUR_LIMIT", "20"))
    if blocked:
        if len(neighbours | blocking) <= limit:
            with open(neighbour_file, "a") as file:
                file.write("".join(f"{name}\n" for name in sorted(blocking - neighbours)))
        with open(blocked_file, "a") as file:
            file.write("".join(f"{name}\n" for name in sorted(blocked)))
        sys.exit(BLOCKED)
    if not blocking or len(neighbours | blocking) > limit:
        sys.exit(f"eco_route: FAIL the router left violations, with {len(blocking)} held nets involved, see {report}")
    print(f"eco_route: freeing {len(blocking)} held nets for the next round: {' '.join(sorted(blocking))}")
    with open(neighbour_file, "a") as file:
        file.write("".join(f"{name}\n" for name in sorted(blocking)))
    sys.exit(FREED)

# Stop on an antenna violation of a routed net, and name its pin for a spare diode in the next pass
antenna_report = f"{build}/reports/metal_eco_antenna.rpt"
design.evalTclString(f"check_antennas -report_file {antenna_report}")
violated = []
net_name = None
pin_name = None
for line in open(antenna_report):
    fields = line.split()
    if line.startswith("Net:"):
        net_name = fields[1]
    elif fields[:1] == ["Pin:"]:
        pin_name = fields[1]
    elif "(VIOLATED)" in line and net_name in touched and (net_name, pin_name) not in violated:
        violated.append((net_name, pin_name))
print(f"eco_route: {len(violated)} antenna violations on routed nets")
if violated:
    with open(antenna_file, "a") as file:
        file.write("".join(f"{net} {pin}\n" for net, pin in violated))
    sys.exit(ANTENNA)

# Write the new wiring of the touched nets as decoded steps
opcodes = {
    odb.dbWireDecoder.PATH: "path",
    odb.dbWireDecoder.JUNCTION: "junction",
    odb.dbWireDecoder.SHORT: "short",
    odb.dbWireDecoder.VWIRE: "virtual",
    odb.dbWireDecoder.POINT: "point",
    odb.dbWireDecoder.POINT_EXT: "point_ext",
    odb.dbWireDecoder.VIA: "via",
    odb.dbWireDecoder.TECH_VIA: "tech_via",
    odb.dbWireDecoder.RECT: "rect",
    odb.dbWireDecoder.ITERM: "iterm",
    odb.dbWireDecoder.BTERM: "bterm",
    odb.dbWireDecoder.RULE: "rule",
}
wiring = {}
for name in sorted(touched):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        sys.exit(f"eco_route: {name} is not routed")
    steps = []
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        kind = opcodes.get(opcode)
        if kind is None:
            sys.exit(f"eco_route: unknown wire step {opcode} on {name}")
        step = {"op": kind, "id": decoder.getJunctionId() if kind in ("point", "point_ext", "via", "tech_via") else None}
        if kind in ("path", "junction", "short", "virtual"):
            step["layer"] = decoder.getLayer().getName() if kind != "junction" else None
            step["type"] = decoder.getWireType()
            if kind != "path":
                step["junction"] = decoder.getJunctionValue()
        elif kind == "point":
            step["xy"] = list(decoder.getPoint())
        elif kind == "point_ext":
            step["xy"] = list(decoder.getPoint_ext())
        elif kind == "via":
            step["name"] = decoder.getVia().getName()
        elif kind == "tech_via":
            step["name"] = decoder.getTechVia().getName()
        elif kind == "rect":
            step["rect"] = rects.pop(0)
        elif kind == "iterm":
            iterm = decoder.getITerm()
            step["inst"] = iterm.getInst().getName()
            step["pin"] = iterm.getMTerm().getName()
        elif kind == "bterm":
            step["pin"] = decoder.getBTerm().getName()
        elif kind == "rule":
            rule = decoder.getRule()
            step["rule"] = rule.getNonDefaultRule().getName()
            step["layer"] = rule.getLayer().getName()
        steps.append(step)
    wiring[name] = steps
json.dump(wiring, open(f"{build}/touched_wiring.json", "w"), indent=0)
with open(rerouted_file, "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(wiring)))
print(f"eco_route: wrote the wiring of {len(wiring)} nets to {build}/touched_wiring.json")

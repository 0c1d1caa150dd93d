# Splice and compare the wiring of a metal-only ECO

import json
import os
import sys

import odb

build = os.environ["BUILD_DIR"]
base = os.environ["BASE_DIR"]
mode = sys.argv[1]


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def raw(net):
    # Encoded words of a net's wiring
    # Both databases hold the same technology and instances, so object ids in the words compare too.
    wire = net.getWire()
    if wire is None:
        return []
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def pins(net):
    terms = [(term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()]
    terms += [("port", term.getName()) for term in net.getBTerms()]
    return sorted(terms)


def special_shapes(net):
    shapes = []
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", via.getName()) + tuple(box.getViaXY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def compare(block, base_block, touched):
    # Every net that the change did not touch keeps the base's wiring exactly
    names = {net.getName() for net in block.getNets()}
    base_names = {net.getName() for net in base_block.getNets()}
    differences = []
    for name in sorted(base_names - names):
        differences.append(f"{name} is gone")
    for name in sorted(names - base_names - touched):
        differences.append(f"{name} is new")
    compared = 0
    for net in block.getNets():
        name = net.getName()
        if name in touched or name not in base_names:
            continue
        base_net = base_block.findNet(name)
        # A supply net's pins follow the cells, which the frozen check and check-spares judge, and the
        # base flow's hold pad step adds delay and fill cells; its wiring is the special shapes.
        supply = net.getSigType() in ("POWER", "GROUND")
        if not supply and pins(net) != pins(base_net):
            differences.append(f"{name} has other pins than in the base, but was not rerouted")
        elif raw(net) != raw(base_net):
            differences.append(f"{name} wiring differs")
        elif special_shapes(net) != special_shapes(base_net):
            differences.append(f"{name} special wiring differs")
        compared += 1
    print(f"eco_wiring: compared the wiring of {compared} untouched nets with the base, {len(differences)} differ")
    for line in differences[:20]:
        print(f"eco_wiring: {line}")
    return differences


touched = set(open(f"{build}/rerouted_nets.txt").read().split())
base_block = read(f"{base}/final/final.odb").getChip().getBlock()

if mode == "splice":
    # Encode the routed wiring into the patched database
    database = read(f"{build}/patched.odb")
    block = database.getChip().getBlock()
    tech = database.getTech()
    wiring = json.load(open(f"{build}/touched_wiring.json"))
    listed = set(open(f"{build}/touched_nets.txt").read().split())
    if set(wiring) != touched or not listed <= touched:
        sys.exit("eco_wiring: the routed nets are not the touched nets and their freed neighbours")
    for name, steps in sorted(wiring.items()):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        junctions = {}
        for index, step in enumerate(steps):
            op = step["op"]

            # Give a path its non-default rule, which the decoder reports in the step after it
            rule = None
            if index + 1 < len(steps) and steps[index + 1]["op"] == "rule":
                following = steps[index + 1]
                rules = block.findNonDefaultRule(following["rule"])
                rule = rules.getLayerRule(tech.findLayer(following["layer"])) if rules else None
                if rule is None:
                    sys.exit(f"eco_wiring: rule {following['rule']} on {following['layer']} of {name} is not in the base")
            if op == "rule":
                continue
            if op == "path":
                if rule is None:
                    encoder.newPath(tech.findLayer(step["layer"]), step["type"])
                else:
                    encoder.newPath(tech.findLayer(step["layer"]), step["type"], rule)
            elif op == "junction":
                if rule is None:
                    encoder.newPath(junctions[step["junction"]], step["type"])
                else:
                    encoder.newPath(junctions[step["junction"]], step["type"], rule)
            elif op == "short":
                encoder.newPathShort(junctions[step["junction"]], tech.findLayer(step["layer"]), step["type"])
            elif op == "virtual":
                encoder.newPathVirtualWire(junctions[step["junction"]], tech.findLayer(step["layer"]), step["type"])
            elif op == "point":
                junctions[step["id"]] = encoder.addPoint(*step["xy"])
            elif op == "point_ext":
                junctions[step["id"]] = encoder.addPoint(*step["xy"])
            elif op == "via":
                via = block.findVia(step["name"])
                if via is None:
                    sys.exit(f"eco_wiring: via {step['name']} of {name} is not in the base")
                junctions[step["id"]] = encoder.addVia(via)
            elif op == "tech_via":
                junctions[step["id"]] = encoder.addTechVia(tech.findVia(step["name"]))
            elif op == "rect":
                encoder.addRect(*step["rect"])
            elif op == "iterm":
                encoder.addITerm(block.findInst(step["inst"]).findITerm(step["pin"]))
            elif op == "bterm":
                encoder.addBTerm(block.findBTerm(step["pin"]))
            else:
                sys.exit(f"eco_wiring: cannot encode step {op} of {name}")
        encoder.end()
    print(f"eco_wiring: spliced the wiring of {len(wiring)} nets")
    if compare(block, base_block, touched):
        sys.exit("eco_wiring: FAIL untouched nets differ from the base")
    odb.write_db(database, f"{build}/eco.odb")
    print(f"eco_wiring: wrote {build}/eco.odb")
elif mode == "compare":
    block = read(sys.argv[2]).getChip().getBlock()
    if compare(block, base_block, touched):
        sys.exit("eco_wiring: FAIL untouched nets differ from the base")
    print("eco_wiring: PASS untouched nets keep the base's wiring")
else:
    sys.exit(f"eco_wiring: unknown mode {mode}")

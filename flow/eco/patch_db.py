"""Copy the changed registers' cones from the new netlist into the routed database.

openroad -python patch_db.py START.odb PATCH.json SCAN_VIEW OUT.odb OUT_DIR
"""
import json
import re
import sys
from collections import defaultdict

import odb

start_odb, patch_json, scan_view, out_odb, out_dir = sys.argv[1:6]
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
MAX_CHAIN = 400

db = odb.dbDatabase.create()
odb.read_db(db, start_odb)
block = db.getChip().getBlock()
patch = json.load(open(patch_json))


def base(name):
    return name.replace("\\", "").split("$_")[0]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        raise SystemExit(f"{inst.getName()}/{pin} is not connected")
    return net


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"no master {name}")
    return found


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


# REGISTERS OF THE START DATABASE
registers = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        registers[base(inst.getName())] = inst
start_names = {inst.getName() for inst in block.getInsts()}
added_cells = []
new_nets = {}


def new_net(name):
    net = odb.dbNet_create(block, "eco_" + clean(name))
    if net is None:
        raise SystemExit(f"net eco_{clean(name)} exists")
    return net


# ADDED REGISTERS
# Clock and scan enable are connected once the added registers have their places.
added_flops = {}
for name, entry in sorted(patch["added"].items()):
    flop = odb.dbInst_create(block, master(FLOP_MASTER), escaped(entry["new"]))
    if flop is None:
        raise SystemExit(f"instance {entry['new']} exists")
    qn = new_net(name + "_QN")
    flop.findITerm("QN").connect(qn)
    registers[name] = flop
    added_flops[name] = flop
    added_cells.append(flop)


def boundary_net(net):
    entry = patch["boundary"][net]
    if entry["kind"] != "register":
        raise SystemExit(f"boundary {net} of kind {entry['kind']} is not handled")
    return pin_net(registers[entry["name"]], entry["pin"])


# CONES
for inst_name, cell in sorted(patch["cells"].items()):
    for pin, net in cell["pins"].items():
        if pin in cell["outputs"] and net not in new_nets:
            new_nets[net] = new_net(net)


def db_net(net):
    if net in new_nets:
        return new_nets[net]
    if net in patch["boundary"]:
        return boundary_net(net)
    raise SystemExit(f"net {net} is neither in a cone nor on its boundary")


for inst_name, cell in sorted(patch["cells"].items()):
    inst = odb.dbInst_create(block, master(cell["master"]), "eco_" + clean(inst_name))
    if inst is None:
        raise SystemExit(f"instance eco_{clean(inst_name)} exists")
    for pin, net in cell["pins"].items():
        if net.startswith("const:"):
            raise SystemExit(f"constant on {inst_name}/{pin}")
        inst.findITerm(pin).connect(db_net(net))
    added_cells.append(inst)

# CHANGED REGISTERS
old_data_nets = []
for name, entry in sorted(patch["changed"].items()):
    flop = registers[name]
    data = flop.findITerm("D")
    old_data_nets.append(data.getNet())
    data.disconnect()
    data.connect(db_net(entry["d"]))

# D-SIDE ENABLES
# Where the new netlist gates a group that run K clocks freely, the added register keeps the free
# clock and takes D = enable ? data : Q.
enable_inverted = {}
for name, entry in sorted(patch["added"].items()):
    flop = added_flops[name]
    if entry["mux_enable"] is None:
        flop.findITerm("D").connect(db_net(entry["d"]))
        continue
    enable = db_net(entry["mux_enable"])
    if entry["mux_enable"] not in enable_inverted:
        inverter = odb.dbInst_create(block, master("INVx1_ASAP7_75t_R"), "eco_" + clean(entry["mux_enable"]) + "_inv")
        inverter.findITerm("A").connect(enable)
        enable_inverted[entry["mux_enable"]] = new_net(entry["mux_enable"] + "_n")
        inverter.findITerm("Y").connect(enable_inverted[entry["mux_enable"]])
        added_cells.append(inverter)
    state = odb.dbInst_create(block, master("INVx1_ASAP7_75t_R"), "eco_" + clean(name) + "_q")
    state.findITerm("A").connect(flop.findITerm("QN").getNet())
    state_net = new_net(name + "_Q")
    state.findITerm("Y").connect(state_net)
    select = odb.dbInst_create(block, master("AO22x1_ASAP7_75t_R"), "eco_" + clean(name) + "_hold")
    select.findITerm("A1").connect(enable)
    select.findITerm("A2").connect(db_net(entry["d"]))
    select.findITerm("B1").connect(enable_inverted[entry["mux_enable"]])
    select.findITerm("B2").connect(state_net)
    data_net = new_net(name + "_D")
    select.findITerm("Y").connect(data_net)
    flop.findITerm("D").connect(data_net)
    added_cells.extend([state, select])

# SWEEP
# Gates of the old cones that now drive nothing are removed, back to the first gate that still
# has a load.
removed = []
lost_pin = set()
stack = [net.getName() for net in old_data_nets]
while stack:
    net = block.findNet(stack.pop())
    if net is None:
        continue
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if loads or net.getBTerms():
        continue
    for driver in [it for it in net.getITerms() if it.isOutputSignal()]:
        inst = driver.getInst()
        kind = inst.getMaster().getName()
        if kind.startswith(("SDFH", "ICG", "fakeram", "TAPCELL", "DECAP", "FILLER")):
            continue
        if inst.getName() not in start_names:
            continue
        outputs = [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet()]
        if any(o.getName() != net.getName() and [it for it in o.getITerms() if it.isInputSignal()] for o in outputs):
            continue
        inputs = [it.getNet().getName() for it in inst.getITerms() if it.isInputSignal() and it.getNet()]
        lost_pin.update(inputs)
        removed.append((inst.getName(), kind))
        odb.dbInst_destroy(inst)
        stack.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)

# PLACEMENT
# Each added cell starts at the centre of the pins it connects to, the start cells' pins first,
# and detailed placement then legalizes it with every start cell locked.
added_names = {inst.getName() for inst in added_cells}
position = {}
for inst in added_cells:
    points = []
    for it in inst.getITerms():
        net = it.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or it.getMTerm().getName() in ("CLK", "SE"):
            continue
        for other in net.getITerms():
            if other.getInst().getName() not in added_names:
                points.append(center(other.getInst()))
    position[inst.getName()] = points
for _ in range(20):
    for inst in added_cells:
        points = list(position[inst.getName()])
        for it in inst.getITerms():
            net = it.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or it.getMTerm().getName() in ("CLK", "SE"):
                continue
            for other in net.getITerms():
                if other.getInst().getName() in added_names and other.getInst() is not inst \
                        and other.getInst().getPlacementStatus() == "PLACED":
                    points.append(center(other.getInst()))
        if not points:
            continue
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
unplaced = [inst.getName() for inst in added_cells if inst.getPlacementStatus() != "PLACED"]
if unplaced:
    raise SystemExit(f"added cells without a position: {unplaced[:5]}")

# CLOCK
# An added register takes the clock and scan enable of the nearest start register whose gates give
# its enable, so that it hangs on a leaf of release 1.2's gate for its group close to its place.
def distance(a, b):
    (ax, ay), (bx, by) = center(a), center(b)
    return abs(ax - bx) + abs(ay - by)


for name, flop in sorted(added_flops.items()):
    candidates = [registers[other] for other in patch["added"][name]["reference"] if other in registers]
    if not candidates:
        raise SystemExit(f"no start register gives the clock of {name}")
    reference = min(candidates, key=lambda other: distance(other, flop))
    flop.findITerm("CLK").connect(pin_net(reference, "CLK"))
    flop.findITerm("SE").connect(pin_net(reference, "SE"))

# SCAN
# An added register enters a core_clk chain just ahead of a start register on its own clock net
# whose predecessor in the chain is on that net too, so that both new links stay within one leaf.
# Failing that, it goes ahead of the nearest register on its clock net, or else of the nearest
# core_clk register. No chain grows past its limit.
chains = {}
chain_of = {}
clock_of = {}
for line in open(scan_view):
    fields = line.split()
    if fields and fields[0] == "chain":
        chains[int(fields[1])] = int(fields[3])
    elif fields and fields[0] == "flop":
        chain_of[fields[4]] = int(fields[1])
        clock_of[fields[4]] = fields[2]


def predecessor(flop):
    net = flop.findITerm("SI").getNet()
    for _ in range(20):
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
        inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


stitched = []
for name, flop in sorted(added_flops.items()):
    clock = flop.findITerm("CLK").getNet().getName()
    ranked = []
    for other, chain in chain_of.items():
        if clock_of[other] != "core_clk" or chains[chain] >= MAX_CHAIN:
            continue
        inst = block.findInst(escaped(other))
        if inst is None:
            raise SystemExit(f"scan view names {other}, which the database lacks")
        same_leaf = inst.findITerm("CLK").getNet().getName() == clock
        before = predecessor(inst) if same_leaf else None
        both = same_leaf and before is not None and before.findITerm("CLK").getNet().getName() == clock
        ranked.append((not both, not same_leaf, distance(inst, flop), other, chain))
    if not ranked:
        raise SystemExit(f"no chain for {name}")
    _, _, _, other, chain = min(ranked)
    successor = block.findInst(escaped(other))
    scan_in = successor.findITerm("SI")
    link = scan_in.getNet()
    scan_in.disconnect()
    flop.findITerm("SI").connect(link)
    scan_in.connect(flop.findITerm("QN").getNet())
    chains[chain] += 1
    chain_of[flop.getName().replace("\\", "")] = chain
    clock_of[flop.getName().replace("\\", "")] = "core_clk"
    stitched.append((flop.getName(), chain, other))

odb.write_db(db, out_odb)

# RECORD
with open(f"{out_dir}/eco_cells.txt", "w") as handle:
    for inst in added_cells:
        handle.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    for name, kind in removed:
        handle.write(f"removed {name} {kind}\n")
    for name in sorted(patch["changed"]):
        handle.write(f"rewired {registers[name].getName()}\n")
    for name, chain, successor in stitched:
        handle.write(f"scan {name} chain {chain} ahead of {successor}\n")
with open(f"{out_dir}/eco_nets.txt", "w") as handle:
    nets = set()
    for inst in added_cells:
        for it in inst.getITerms():
            if it.getNet() is not None and it.getNet().getSigType() not in ("POWER", "GROUND"):
                nets.add(it.getNet().getName())
    for name, entry in patch["changed"].items():
        nets.add(registers[name].findITerm("D").getNet().getName())
    for name, chain, successor in stitched:
        nets.add(block.findInst(escaped(successor)).findITerm("SI").getNet().getName())
    # A net that lost a pin to the sweep keeps its wire to that pin, so it is routed again too.
    nets.update(name for name in lost_pin if block.findNet(name) is not None)
    handle.write("\n".join(sorted(nets)) + "\n")
print(f"patch: {len(added_cells)} cells added ({len(added_flops)} registers), {len(removed)} removed, "
      f"{len(patch['changed'])} registers rewired, {len(stitched)} scan insertions, "
      f"chains {min(chains.values())} to {max(chains.values())}")

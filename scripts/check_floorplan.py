#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import os
import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_BAND = 2.0  # percentage points at floorplan
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
CHAIN_COUNT = 24
CHAIN_LIMIT = 400
TOP_SIGNAL_LAYER = "M7"
CHANNEL = (10.0, 16.0)  # um between the pin edges of a facing pair

# SRAM slots from the west: path, pin edge
SRAMS = [
    ("u_store/u_sram0/u_ram", "east"),
    ("u_store/u_sram1/u_ram", "west"),
    ("u_store/u_sram2/u_ram", "east"),
    ("u_store/u_sram3/u_ram", "west"),
    ("u_coef/g_bank[0]/u_sram/u_ram", "east"),
    ("u_coef/g_bank[1]/u_sram/u_ram", "west"),
    ("u_coef/g_bank[2]/u_sram/u_ram", None),
]
PAIRS = [(0, 1), (2, 3), (4, 5)]
PIN_EDGE = {"R0": "west", "MY": "east"}

failures = []
passes = []
verbose = False


def report(ok, what, detail=""):
    if ok:
        passes.append(what)
    else:
        failures.append(what)
    if verbose or not ok:
        print("%s  %s%s" % ("pass" if ok else "FAIL", what, ": " + detail if detail else ""))


def note(text):
    print("      " + text)


def read_block(path):
    if not os.path.isfile(path):
        report(False, "database", "%s does not exist" % path)
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def read_setting(config, name):
    pattern = re.compile(r"^\s*(?:export\s+)?%s\s*[:?]?=\s*(.*?)\s*$" % name)
    include = re.compile(r"^\s*-?include\s+(\S+)\s*$")
    value = None
    with open(config) as text:
        for line in text:
            line = line.split("#")[0]
            match = pattern.match(line)
            if match:
                value = match.group(1)
            match = include.match(line)
            if match and os.path.isfile(match.group(1)):
                value = read_setting(match.group(1), name) or value
    return value


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_text(box, block):
    return "(%.3f %.3f) to (%.3f %.3f)" % tuple(um(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# FLOORPLAN
def check_utilization(floorplan):
    core = floorplan.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
    area = core.dx() * core.dy()
    utilization = 100.0 * used / area
    note("utilization at floorplan %.1f%%" % utilization)
    report(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
           "utilization at floorplan %.1f%% (%.0f%% +- %.0f)" % (utilization, UTILIZATION, UTILIZATION_BAND))


def check_aspect(block):
    for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        aspect = box.dx() / box.dy()
        note("%s %.3f x %.3f um, aspect %.3f" % (name, um(box.dx(), block), um(box.dy(), block), aspect))
        report(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
               "%s aspect %.3f (%.1f +- %.0f%%)" % (name, aspect, ASPECT, 100 * ASPECT_TOLERANCE),
               "%.3f x %.3f um" % (um(box.dx(), block), um(box.dy(), block)))


def path_pattern(path):
    # flat names may use '.' or '_' for '/' and escape the brackets
    text = re.escape(path).replace("/", r"\\?[/._]")
    return re.compile("^" + text.replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]") + "$")


def find_srams(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = []
    for path, _ in SRAMS:
        pattern = path_pattern(path)
        matches = [inst for inst in macros if pattern.match(inst.getName())]
        report(len(matches) == 1, "SRAM %s found" % path, "%d matches" % len(matches))
        found.append(matches[0] if len(matches) == 1 else None)
    report(len(macros) == len(SRAMS), "macro count %d" % len(macros))
    return found


def check_srams(block, srams):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    for (path, edge), inst in zip(SRAMS, srams):
        if inst is None:
            continue
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() \
            and box.yMax() <= core.yMax()
        report(inside, "%s inside the core" % path, box_text(box, block))
        report(box.yMin() == core.yMin(), "%s on the south edge of the core" % path,
               "%.3f um above it" % um(box.yMin() - core.yMin(), block))
        orient = inst.getOrient()
        report(orient in PIN_EDGE, "%s upright" % path, orient)
        if edge:
            report(PIN_EDGE.get(orient) == edge, "%s pins face %s" % (path, edge), orient)
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED"), "%s status FIRM or LOCKED" % path,
               inst.getPlacementStatus())
        row = block.getRows()[0].getSite().getHeight()
        report((box.xMin() - core.xMin()) % site == 0 and (box.yMin() - core.yMin()) % row == 0,
               "%s on the site grid" % path)
        halo = inst.getHalo()
        report(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0,
               "%s has a halo" % path)

    placed = [inst for inst in srams if inst is not None]
    order = [inst.getBBox().xMin() for inst in placed]
    report(len(placed) == len(SRAMS) and order == sorted(order), "SRAM order from the west")

    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            report(not overlap, "%s clear of %s" % (first.getName(), second.getName()))

    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for west, east in PAIRS:
        if srams[west] is None or srams[east] is None:
            continue
        low, high = srams[west].getBBox().xMax(), srams[east].getBBox().xMin()
        width = um(high - low, block)
        note("channel of %s and %s %.2f um" % (SRAMS[west][0], SRAMS[east][0], width))
        report(CHANNEL[0] <= width <= CHANNEL[1], "channel of %s and %s %.2f um (%.0f to %.0f)"
               % (SRAMS[west][0], SRAMS[east][0], width, CHANNEL[0], CHANNEL[1]))
        covered = any(box.xMin() <= low and high <= box.xMax() for box in blockages)
        report(covered, "keep-out in the channel of %s and %s" % (SRAMS[west][0], SRAMS[east][0]))

    single = srams[-1]
    if single is not None and single.getOrient() in PIN_EDGE:
        box = single.getBBox()
        if PIN_EDGE[single.getOrient()] == "west":
            neighbours = [inst.getBBox().xMax() for inst in placed if inst.getBBox().xMax() <= box.xMin()]
            free = box.xMin() - max(neighbours + [core.xMin()])
        else:
            neighbours = [inst.getBBox().xMin() for inst in placed if inst.getBBox().xMin() >= box.xMax()]
            free = min(neighbours + [core.xMax()]) - box.xMax()
        report(um(free, block) >= CHANNEL[0], "%s has its own channel of %.2f um" % (SRAMS[-1][0], um(free, block)))


def legalized(block):
    site = block.getRows()[0].getSite()
    rows = {row.getBBox().yMin(): row.getBBox().xMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    on_sites = sum(1 for inst in cells if inst.getLocation()[1] in rows
                   and (inst.getLocation()[0] - rows[inst.getLocation()[1]]) % site.getWidth() == 0)
    return cells and on_sites == len(cells)


def check_cells_clear(block, srams):
    if not legalized(block):
        note("cells are not legalized yet, so cells over the SRAMs are not judged")
        return
    boxes = [inst.getBBox() for inst in srams if inst is not None]
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in boxes:
            if box.xMin() < macro.xMax() and macro.xMin() < box.xMax() and box.yMin() < macro.yMax() \
                    and macro.yMin() < box.yMax():
                inside.append(inst.getName())
    report(not inside, "no cell over an SRAM", ", ".join(inside[:5]))


def check_taps(block):
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), 0])
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        for segment in rows.get(box.yMin(), []):
            if segment[0] <= box.xMin() < segment[1]:
                segment[2] += 1
    bare = [(y, segment) for y, segments in rows.items() for segment in segments if segment[2] == 0]
    report(not bare, "every row holds a tap", "%d rows without one" % len(bare) if bare else "")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    layers = set()
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("pil_") or name.startswith("crd_"):
            expected = "west"
        elif name.startswith("est_"):
            expected = "east"
        else:
            expected = "north"
        sides = set()
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                if box.xMin() == die.xMin():
                    sides.add("west")
                if box.xMax() == die.xMax():
                    sides.add("east")
                if box.yMax() == die.yMax():
                    sides.add("north")
                if box.yMin() == die.yMin():
                    sides.add("south")
        if sides != {expected}:
            wrong.append("%s on %s" % (name, ",".join(sorted(sides)) or "no edge"))
    report(not wrong, "pins on their edges (west pil_ crd_, east est_, north others, none south)",
           "; ".join(wrong[:6]) + (" and %d more" % (len(wrong) - 6) if len(wrong) > 6 else ""))
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = [layer for layer in layers if tech.findLayer(layer).getRoutingLevel() > top]
    report(not high, "pins at or below %s" % TOP_SIGNAL_LAYER, ", ".join(high))


def check_routing_layer(config):
    value = read_setting(config, "MAX_ROUTING_LAYER")
    source = config
    if value is None:
        platform = read_setting(config, "PLATFORM")
        home = os.environ.get("FLOW_HOME", "")
        platform_config = os.path.join(home, "platforms", platform or "", "config.mk")
        if platform and os.path.isfile(platform_config):
            value = read_setting(platform_config, "MAX_ROUTING_LAYER")
            source = platform_config
    report(value == TOP_SIGNAL_LAYER, "MAX_ROUTING_LAYER %s" % TOP_SIGNAL_LAYER, "%s in %s" % (value, source))


def check_grid(block):
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
    for net in ("VDD", "VSS"):
        found = layers.get(net, set())
        missing = [layer for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9") if layer not in found]
        report(not missing, "%s straps on M1, M2 and M5 to M9" % net, "missing " + " ".join(missing) if missing else "")


# um: no point of an M2 rail further than this from a via stack up to the straps. It is a little over
# the M5 strap pitch (5.4 um), since the short rails in the channels between SRAMs end up to 5.45 um
# from their one strap. In run J the first rail above each coefficient bank was fed only at its east
# end, 22.4 um from its west end, where the block's worst static drop was.
RAIL_FEED = 6.0


def check_rail_feeds(block):
    """Each M2 rail must reach a via stack up to the straps within RAIL_FEED of every point of it."""
    unit = block.getDbUnitsPerMicron()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report(False, "%s rails fed" % name, "no net %s" % name)
            continue
        rails = []
        feeds = {}
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is not None and via.getBottomLayer().getName() == "M2":
                        x, y = box.getViaXY()
                        feeds.setdefault(y, []).append(x)
                elif box.getTechLayer().getName() == "M2" and box.getDX() > box.getDY():
                    rails.append(box)
        worst = (0.0, None)
        for rail in rails:
            y = (rail.yMin() + rail.yMax()) // 2
            xs = sorted(x for x in feeds.get(y, []) if rail.xMin() <= x <= rail.xMax())
            if not xs:
                reach = rail.getDX()
            else:
                gaps = [b - a for a, b in zip(xs, xs[1:])]
                reach = max([xs[0] - rail.xMin(), rail.xMax() - xs[-1]] + [gap / 2 for gap in gaps])
            if reach > worst[0]:
                worst = (reach, rail)
        reach, rail = worst
        where = "" if rail is None else " (rail at y = %.3f um from x = %.3f um)" % (
            um((rail.yMin() + rail.yMax()) // 2, block), um(rail.xMin(), block))
        report(rails and reach <= RAIL_FEED * unit,
               "%s rails fed by a strap within %.1f um" % (name, RAIL_FEED),
               "%d rails, farthest point %.2f um from a feed%s" % (len(rails), reach / unit, where))


# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def is_repeater(inst):
    return len(signal_inputs(inst)) == 1 and not inst.getMaster().isSequential()


def trace_back(net, through_gates):
    for _ in range(64):
        if net is None:
            return None
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if through_gates and inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = signal_inputs(inst)[0].getNet()
        else:
            return inst
    return None


def forward(net):
    # loads on a net, seen through repeaters
    pending, seen, loads = [net], set(), []
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        loads.extend(("port", port) for port in current.getBTerms() if port.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            port_gate = inst.getName().startswith(("scan_in_gate_", "scan_out_gate_")) \
                and iterm.getMTerm().getName() == "A"
            if is_repeater(inst) or port_gate:
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                loads.append(("pin", iterm))
    return loads


def check_chains(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("SI") is not None and inst.getMaster().findMTerm("SE") is not None]
    domain = {}
    for inst in flops:
        root = trace_back(inst.findITerm("CLK").getNet(), True)
        domain[inst.getName()] = root if isinstance(root, str) else None

    # a synchronizer's first stage: D straight from the other domain, clock not gated
    first_stages = set()
    for inst in flops:
        source = trace_back(inst.findITerm("D").getNet(), False)
        if source is None or isinstance(source, str) or source.getName() not in domain \
                or domain[source.getName()] == domain[inst.getName()]:
            continue
        clock = trace_back(inst.findITerm("CLK").getNet(), False)
        if isinstance(clock, str) or clock is None or not clock.getMaster().getName().startswith("ICG"):
            first_stages.add(inst.getName())

    ports = [block.findBTerm("scan_in[%d]" % k) for k in range(CHAIN_COUNT)]
    outputs = [block.findBTerm("scan_out[%d]" % k) for k in range(CHAIN_COUNT)]
    report(all(ports) and all(outputs) and block.findBTerm("scan_in[%d]" % CHAIN_COUNT) is None,
           "%d scan_in and scan_out ports" % CHAIN_COUNT)
    if not all(ports) or not all(outputs):
        return

    starts = [[load for kind, load in forward(port.getNet()) if kind == "pin" and load.getMTerm().getName() == "SI"]
              if port.getNet() else [] for port in ports]
    if not any(starts):
        report(False, "scan chains stitched", "no scan_in port reaches an SI pin")
        return

    chained = set()
    lengths = []
    for k, start in enumerate(starts):
        expected = "cfg_clk" if k == CHAIN_COUNT - 1 else "core_clk"
        if len(start) != 1:
            report(False, "scan_in[%d] drives one SI" % k, "%d" % len(start))
            continue
        chain, end = [], None
        flop = start[0].getInst()
        while flop is not None and len(chain) <= len(flops):
            chain.append(flop)
            loads = forward(flop.findITerm("QN").getNet())
            following = [load.getInst() for kind, load in loads if kind == "pin" and load.getMTerm().getName() == "SI"]
            ports_reached = [load.getName() for kind, load in loads if kind == "port"]
            if ports_reached:
                end = ports_reached
            if len(following) > 1:
                report(False, "chain %d does not fork" % k, flop.getName())
            flop = following[0] if len(following) == 1 else None
        names = [inst.getName() for inst in chain]
        chained.update(names)
        domains = set(domain.get(name) for name in names)
        scan_ends = [name for name in end or [] if name.startswith("scan_out")]
        report(scan_ends == ["scan_out[%d]" % k], "chain %d ends on scan_out[%d]" % (k, k), ", ".join(scan_ends))
        lengths.append(len(chain))
        report(len(chain) <= CHAIN_LIMIT, "chain %d has %d flops (at most %d)" % (k, len(chain), CHAIN_LIMIT))
        report(domains == {expected}, "chain %d clocked by %s" % (k, expected), ", ".join(sorted(map(str, domains))))
        report(names[-1] not in first_stages, "chain %d does not end on a synchronizer's first stage" % k, names[-1])
    if lengths:
        note("chains of %s flops" % " ".join(str(length) for length in lengths))
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    report(not missing, "every scan flop in a chain",
           "%d left out, e.g. %s" % (len(missing), ", ".join(missing[:3])) if missing else "")

    enable = block.findBTerm("scan_en")
    off = [inst.getName() for inst in flops + [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
           if enable is None or trace_back(inst.findITerm("SE").getNet(), False) != "scan_en"]
    report(not off, "every SE on scan_en", "%d not, e.g. %s" % (len(off), ", ".join(off[:3])) if off else "")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of sylph_ce.")
    parser.add_argument("database", help="placed database, such as 3_place.odb")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("--floorplan", help="database at floorplan (default: 2_floorplan.odb beside the placed one)")
    parser.add_argument("--verbose", action="store_true", help="list the rules that pass too")
    args = parser.parse_args()
    global verbose
    verbose = args.verbose

    block = read_block(args.database)
    floorplan = read_block(args.floorplan or os.path.join(os.path.dirname(args.database), "2_floorplan.odb"))
    if not os.path.isfile(args.config):
        report(False, "config", "%s does not exist" % args.config)
    if block is None or floorplan is None or failures:
        sys.exit("check_floorplan: cannot run")

    check_utilization(floorplan)
    check_aspect(block)
    srams = find_srams(block)
    check_srams(block, srams)
    check_cells_clear(block, srams)
    check_taps(block)
    check_pins(block)
    check_grid(block)
    check_rail_feeds(floorplan)
    check_routing_layer(args.config)
    check_chains(block)

    if failures:
        sys.exit("check_floorplan: %d of %d rules failed" % (len(failures), len(failures) + len(passes)))
    print("check_floorplan: all %d rules pass" % len(passes))


main()

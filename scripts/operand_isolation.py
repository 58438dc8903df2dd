#!/usr/bin/env -S openroad -python -no_splash -exit
import argparse
import collections
import os
import re
import sys

LANES = 8
OPERANDS = ("wr_op", "wi_op", "xr_op", "xi_op")
LOAD_WINDOW = 10  # cycles after a load in which a lane without a run signal counts as busy
SHOWN = 20

OPERAND_NAME = re.compile(r"(?:^|\.)g_lane\[(\d+)\]\.u_lane\.(%s)(\[\d+\])?(\$[^.]*)?(?:\.(\w+))?$" % "|".join(OPERANDS))
LANE_SIGNAL = re.compile(r"(?:^|\.)g_lane\[(\d+)\]\.u_lane\.(run|load)$")


def fail(text):
    sys.exit("operand_isolation: " + text)


# VCD HEADER
# Verilator nests one scope per instance and generate block, while a netlist may carry the whole
# path in one escaped name, so every variable is matched on its full dotted path.
def read_header(vcd):
    scope = []
    words = []
    variables = collections.defaultdict(list)
    unit = "?"
    for line in vcd:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$timescale":
            unit = "".join(words[1:-1])
        elif keyword == "$scope":
            scope.append(words[2].replace("\\", ""))
        elif keyword == "$upscope":
            if not scope:
                fail("cannot run, unbalanced $upscope")
            scope.pop()
        elif keyword == "$var":
            width = int(words[2])
            code = words[3]
            name = ".".join(scope + [words[4].replace("\\", "")])
            variables[code].append((name, width))
        elif keyword == "$enddefinitions":
            return variables, unit
        words = []
    fail("cannot run, no $enddefinitions")


def find_signals(variables):
    operands = {}
    controls = {}
    clock = None
    for code, names in variables.items():
        for name, width in names:
            match = OPERAND_NAME.search(name)
            if match:
                pin = match.group(5)
                if pin is None or pin in ("Q", "QN"):
                    operands[code] = (int(match.group(1)), match.group(2), width, name)
                continue
            match = LANE_SIGNAL.search(name)
            if match and width == 1:
                controls[(int(match.group(1)), match.group(2))] = code
                continue
            if name.split(".")[-1] == "core_clk" and width == 1:
                if clock is None or name.count(".") < clock[1].count("."):
                    clock = (code, name)
    return operands, controls, clock


def widen(value, width):
    value = value.lower()
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def main():
    parser = argparse.ArgumentParser(description="Operands of idle lanes must not toggle.")
    parser.add_argument("vcd", help="VCD of the fifth-load run with the lane scopes")
    args = parser.parse_args()

    if not os.path.isfile(args.vcd):
        fail("cannot run, %s does not exist" % args.vcd)

    with open(args.vcd, errors="replace") as vcd:
        variables, unit = read_header(vcd)
        operands, controls, clock = find_signals(variables)

        # SIGNALS
        found = collections.defaultdict(set)
        for lane, operand, _, _ in operands.values():
            found[lane].add(operand)
        missing = ["g_lane[%d].%s" % (lane, operand)
                   for lane in range(LANES) for operand in OPERANDS if operand not in found[lane]]
        if missing:
            fail("cannot run, no operand registers for %s" % ", ".join(missing[:8]))
        if all((lane, "run") in controls for lane in range(LANES)):
            mode = "run"
        elif all((lane, "load") in controls for lane in range(LANES)) and clock is not None:
            mode = "load"
        else:
            fail("cannot run, needs every lane's run signal, or its load signal and core_clk")
        busy_code = [controls[(lane, mode)] for lane in range(LANES)]
        load_code = [controls.get((lane, "load")) for lane in range(LANES)]
        count_loads = clock is not None and None not in load_code
        watched = set(operands) | set(busy_code) | set(load_code) | ({clock[0]} if clock else set())
        watched.discard(None)

        # VALUE CHANGES
        state = {}
        edges = 0
        last_load = [None] * LANES
        items = [0] * LANES
        busy_cycles = [0] * LANES
        idle_cycles = [0] * LANES
        busy_changes = [0] * LANES
        idle_changes = [0] * LANES
        idle_bits = [0] * LANES
        violations = []

        def lane_busy(lane):
            if mode == "run":
                return state.get(busy_code[lane]) == "1"
            return last_load[lane] is not None and edges - last_load[lane] <= LOAD_WINDOW

        # Every change of one time step is judged against the values before that step.
        def settle(time, pending):
            nonlocal edges
            if not pending:
                return
            edge = clock is not None and state.get(clock[0]) == "0" and pending.get(clock[0]) == "1"
            if edge:
                edges += 1
            for code, value in pending.items():
                if code not in operands or code not in state:
                    continue
                lane, operand, width, name = operands[code]
                old = widen(state[code], width)
                new = widen(value, width)
                if old == new:
                    continue
                if lane_busy(lane):
                    busy_changes[lane] += 1
                else:
                    idle_changes[lane] += 1
                    idle_bits[lane] += sum(a != b for a, b in zip(old, new))
                    violations.append((time, edges, name, old, new))
            for lane in range(LANES):
                if not count_loads and state.get(busy_code[lane]) != "1" and pending.get(busy_code[lane]) == "1":
                    items[lane] += 1
                if edge:
                    busy = lane_busy(lane)
                    if state.get(load_code[lane]) == "1":
                        last_load[lane] = edges
                        items[lane] += 1
                    if busy:
                        busy_cycles[lane] += 1
                    else:
                        idle_cycles[lane] += 1
            state.update(pending)

        time = None
        pending = {}
        for line in vcd:
            head = line[:1]
            if head == "#":
                settle(time, pending)
                pending = {}
                time = int(line[1:])
            elif head in ("b", "B"):
                value, code = line[1:].split()
                if code in watched:
                    pending[code] = value
            elif head in ("0", "1", "x", "X", "z", "Z"):
                code = line[1:].strip()
                if code in watched:
                    pending[code] = head.lower()
        settle(time, pending)

    if time is None:
        fail("cannot run, %s holds no value changes" % args.vcd)
    idle_lanes = [lane for lane in range(LANES) if items[lane] == 0]
    if idle_lanes:
        fail("cannot run, lanes %s never hold an item" % ", ".join(map(str, idle_lanes)))

    # REPORT
    print("busy cycles from the lanes' %s signals, %d core_clk edges" % (mode, edges))
    print("%-6s %7s %9s %9s %10s %10s %9s" % ("lane", "items" if count_loads else "runs", "busy", "idle",
                                              "busy chg", "idle chg", "idle bits"))
    for lane in range(LANES):
        print("%-6d %7d %9d %9d %10d %10d %9d" % (lane, items[lane], busy_cycles[lane], idle_cycles[lane],
                                                  busy_changes[lane], idle_changes[lane], idle_bits[lane]))
    if violations:
        print()
        print("operand changes in idle cycles (first %d, times in %s)" % (min(SHOWN, len(violations)), unit))
        for time, edge, name, old, new in violations[:SHOWN]:
            print("  %12d  edge %7d  %s  %s -> %s" % (time, edge, name, old, new))

    count = len(violations)
    verdict = "PASS" if count == 0 else "FAIL"
    print()
    print("operand_isolation: %d operand changes in idle lane cycles, limit 0: %s" % (count, verdict))
    if verdict != "PASS":
        sys.exit(1)


main()

#!/usr/bin/env python3
"""Register-by-register comparison of two synthesized netlists, and the cones of the ECO patch.

usage: compare.py OLD.v NEW.v LIB_DIR OUT.json
"""
import gzip
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEED = 20261224


# LIBERTY
def lib_functions(lib_dir):
    """Output pin functions of every combinational cell in the SS libraries."""
    functions = {}
    inputs = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            ins = []
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    ins.append(pin.group(1))
            functions.setdefault(name, pins)
            inputs.setdefault(name, ins)
    return functions, inputs


def compile_function(text):
    expr = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    return compile(expr.strip(), text, "eval")


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bh][0-9a-fA-F]+)")


def net_name(text):
    text = text.strip()
    match = TOKEN.fullmatch(text)
    if not match:
        raise ValueError(f"unparsed net {text!r}")
    if match.group(5):
        return "const:" + str(int(match.group(5).split("'")[1][1:], 16 if "h" in match.group(5) else 2))
    name = match.group(1) or match.group(3)
    index = match.group(2) or match.group(4) or ""
    return name + index


def read_netlist(path):
    text = Path(path).read_text()
    module = text[text.index("module "):]
    cells = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", module, re.M):
        width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
        names = [f"{match.group(5)}[{i}]" for i in range(width[1], width[0] + 1)] if width else [match.group(5)]
        for name in names:
            ports[name] = match.group(1)
    if re.search(r"^\s*assign\s", module, re.M):
        raise ValueError("assign statements are not handled")
    for match in re.finditer(r"^\s{2}(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
        kind, inst, body = match.groups()
        if kind in ("module", "input", "output", "wire"):
            continue
        conns = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(,|$)", body, re.S):
            text = pin.group(2).strip()
            if text.startswith("{"):
                items = [item for item in text.strip("{} ").split(",")]
                for bit, item in enumerate(reversed(items)):
                    conns[f"{pin.group(1)}[{bit}]"] = net_name(item)
            elif text:
                conns[pin.group(1)] = net_name(text)
        cells[inst.lstrip("\\")] = (kind, conns)
    return cells, ports


def base(inst):
    return inst.split("$_")[0]


class Netlist:
    def __init__(self, path, functions, lib_inputs):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.gates = {}
        self.macros = {}
        for inst, (kind, conns) in self.cells.items():
            if kind.startswith("DFFHQN"):
                self.flops[base(inst)] = inst
                self.driver[conns["QN"]] = (inst, "QN")
            elif kind.startswith("ICG"):
                self.gates[inst] = inst
                self.driver[conns["GCLK"]] = (inst, "GCLK")
            elif kind in functions and functions[kind]:
                for pin, net in conns.items():
                    if pin in functions[kind]:
                        self.driver[net] = (inst, pin)
            elif kind.startswith("fakeram"):
                self.macros[inst] = inst
                for pin, net in conns.items():
                    if pin.startswith("rd_out["):
                        self.driver[net] = (inst, pin)
            else:
                raise ValueError(f"cell {inst} of unknown kind {kind}")
            for pin, net in conns.items():
                if (inst, pin) != self.driver.get(net):
                    self.loads[net].append((inst, pin))
        self.functions = functions

    def sources(self, net, seen=None):
        """Combinational fan-in cone of a net: its cells and its boundary nets."""
        cone, boundary, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current.startswith("const:"):
                continue
            driver = self.driver.get(current)
            if driver is None:
                boundary.add(current)
                continue
            inst, pin = driver
            kind, conns = self.cells[inst]
            if kind.startswith(("DFFHQN", "ICG", "fakeram")):
                boundary.add(current)
                continue
            if inst in cone:
                continue
            cone.add(inst)
            for in_pin, in_net in conns.items():
                if in_pin not in self.functions[kind]:
                    stack.append(in_net)
        return cone, boundary


class Simulator:
    """Bit-parallel evaluation from shared random values of registers, ports and SRAM outputs."""

    def __init__(self, netlist, values, compiled):
        self.netlist = netlist
        self.values = values
        self.compiled = compiled
        self.memo = {}

    def source(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.memo[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.source("port:" + current)
                stack.pop()
                continue
            inst, pin = driver
            kind, conns = self.netlist.cells[inst]
            if kind.startswith("DFFHQN"):
                self.memo[current] = ~self.source("reg:" + base(inst)) & MASK
                stack.pop()
                continue
            if kind.startswith("fakeram"):
                self.memo[current] = self.source(f"macro:{inst}.{pin}")
                stack.pop()
                continue
            if kind.startswith("ICG"):
                self.memo[current] = self.source("clock:" + current)
                stack.pop()
                continue
            pending = [n for p, n in conns.items() if p not in self.netlist.functions[kind] and n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            v = {p: self.memo[n] for p, n in conns.items() if p not in self.netlist.functions[kind]}
            self.memo[current] = eval(self.compiled[(kind, pin)], {}, {"v": v}) & MASK
            stack.pop()
        return self.memo[net]

    def clock(self, inst):
        """Root clock net and the enable of every gate between it and a flop or gate."""
        kind, conns = self.netlist.cells[inst]
        net = conns["CLK"]
        enable = MASK
        chain = []
        while net in self.netlist.driver:
            gate, _ = self.netlist.driver[net]
            gate_kind, gate_conns = self.netlist.cells[gate]
            if not gate_kind.startswith("ICG"):
                raise ValueError(f"clock of {inst} passes {gate} ({gate_kind})")
            # SE is the test enable, low in functional mode
            enable &= self.net(gate_conns["ENA"])
            chain.append(gate)
            net = gate_conns["CLK"]
        return net, enable, chain

    def next_state(self, flop):
        kind, conns = self.netlist.cells[flop]
        root, enable, chain = self.clock(flop)
        state = self.source("reg:" + base(flop))
        data = self.net(conns["D"])
        return root, (enable & data) | (~enable & state & MASK), enable, chain


def main():
    old_path, new_path, lib_dir, out_path = sys.argv[1:5]
    random.seed(SEED)
    functions, lib_inputs = lib_functions(lib_dir)
    compiled = {(kind, pin): compile_function(f) for kind, pins in functions.items() for pin, f in pins.items()}
    old = Netlist(old_path, functions, lib_inputs)
    new = Netlist(new_path, functions, lib_inputs)
    values = {}
    sim_old = Simulator(old, values, compiled)
    sim_new = Simulator(new, values, compiled)

    added = sorted(set(new.flops) - set(old.flops))
    removed = sorted(set(old.flops) - set(new.flops))
    changed = []
    for name in sorted(set(new.flops) & set(old.flops)):
        root_old, next_old, _, _ = sim_old.next_state(old.flops[name])
        root_new, next_new, _, _ = sim_new.next_state(new.flops[name])
        if root_old != root_new or next_old != next_new:
            changed.append(name)
    outputs = [p for p, d in new.ports.items() if d == "output"]
    outputs_changed = []
    for port in outputs:
        if port in old.ports and sim_old.net(port) != sim_new.net(port):
            outputs_changed.append(port)

    # PATCH
    # Changed and added registers take their D cone from the new netlist. An added register lists
    # the old registers whose gates give its enable, and takes its clock from one of them. Where no
    # old gate equals its gate in the new netlist, it takes the clock of the old registers of the
    # outer gates and gets the rest of its enable as a D-side multiplexer.
    patch = {"changed": {}, "added": {}, "removed": removed, "outputs_changed": outputs_changed,
             "cells": {}, "boundary": {}}
    cone_cells = set()
    boundary = set()

    def take_cone(net):
        cells, edge = new.sources(net)
        cone_cells.update(cells)
        boundary.update(edge)

    for name in changed:
        inst = new.flops[name]
        take_cone(new.cells[inst][1]["D"])
        patch["changed"][name] = {"old": old.flops[name], "new": inst, "d": new.cells[inst][1]["D"]}

    old_gate_enable = {}
    for name in old.flops:
        root, _, enable, chain = sim_old.next_state(old.flops[name])
        old_gate_enable.setdefault((root, tuple(chain)), (enable, []))[1].append(name)

    for name in added:
        inst = new.flops[name]
        root, _, enable, chain = sim_new.next_state(inst)
        entry = {"new": inst, "d": new.cells[inst][1]["D"], "reference": None, "mux_enable": None}
        for (old_root, old_chain), (old_enable, old_names) in old_gate_enable.items():
            if old_root == root and old_enable == enable:
                entry["reference"] = sorted(old_names)
                entry["gates"] = list(old_chain)
                break
        if entry["reference"] is None:
            # the innermost new gate becomes a D-side enable over an old register's clock
            inner = chain[0]
            inner_enable = sim_new.net(new.cells[inner][1]["ENA"])
            for (old_root, old_chain), (old_enable, old_names) in old_gate_enable.items():
                if old_root == root and (old_enable & inner_enable) == enable:
                    entry["reference"] = sorted(old_names)
                    entry["gates"] = list(old_chain)
                    entry["mux_enable"] = new.cells[inner][1]["ENA"]
                    entry["new_gate"] = inner
                    take_cone(entry["mux_enable"])
                    break
        if entry["reference"] is None:
            raise SystemExit(f"no clock for added register {name}")
        take_cone(entry["d"])
        patch["added"][name] = entry

    for inst in sorted(cone_cells):
        kind, conns = new.cells[inst]
        patch["cells"][inst] = {"master": kind, "pins": conns, "outputs": sorted(functions[kind])}
    for net in sorted(boundary):
        driver = new.driver.get(net)
        if driver is None:
            patch["boundary"][net] = {"kind": "port", "name": net}
        else:
            inst, pin = driver
            kind = new.cells[inst][0]
            if kind.startswith("DFFHQN"):
                patch["boundary"][net] = {"kind": "register", "name": base(inst), "pin": pin}
            elif kind.startswith("fakeram"):
                patch["boundary"][net] = {"kind": "macro", "name": inst, "pin": pin}
            else:
                raise SystemExit(f"boundary net {net} driven by {inst} ({kind})")

    patch["figures"] = {
        "old_registers": len(old.flops), "new_registers": len(new.flops), "added": len(added),
        "removed": len(removed), "changed": len(changed), "cone_cells": len(cone_cells),
        "boundary_nets": len(boundary), "vectors": WIDTH,
    }
    Path(out_path).write_text(json.dumps(patch, indent=1, sort_keys=True) + "\n")
    print(json.dumps(patch["figures"]))
    print("changed:", " ".join(changed))
    print("added:", " ".join(added))
    if removed or outputs_changed:
        print("removed:", " ".join(removed), "outputs changed:", " ".join(outputs_changed))


if __name__ == "__main__":
    main()

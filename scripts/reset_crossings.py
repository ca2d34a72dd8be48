#!/usr/bin/env python3

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOP_PINS = {"data": "D", "clock": "CLK", "reset": "RESET_B", "out": "Q"}
GATE_PINS = {"enable": "GATE", "scan": "SCE", "clock": "CLK", "out": "GCLK"}
SYNC_MODULES = ("qkd_sync", "qkd_reset_sync")


# LIBERTY
def read_liberty(path, wanted):
    """Pin directions and functions of the cells in wanted, by brace depth."""
    cells = {}
    text = open(path, encoding="latin-1").read()
    token = re.compile(r'(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{|(direction|function)\s*:\s*"?([^";]*)"?\s*;'
                       r'|(ff|latch|statetable|clock_gating_integrated_cell)\b|(\{)|(\})')
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for match in token.finditer(text):
        kind, name, key, value, sequential, opening, closing = match.groups()
        if kind:
            depth += 1
            if kind == "cell":
                cell = {"pins": {}, "sequential": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
                cell_depth = depth
            elif cell is not None:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                pin_depth = depth
        elif key and cell is not None and pin is not None:
            pin[key] = value.strip()
        elif sequential and cell is not None:
            cell["sequential"] = True
        elif opening:
            depth += 1
        elif closing:
            if pin is not None and depth == pin_depth:
                pin = None
            if cell is not None and depth == cell_depth:
                cell = None
            depth -= 1
    return cells


def compile_function(text):
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
    code = compile(expression.strip(), text, "eval")
    return names, lambda values: bool(eval(code, {}, values))


# NETLIST
class Netlist:
    def __init__(self, module, liberty):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit].append(label)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.liberty = liberty
        self.functions = {}
        for kind, cell in liberty.items():
            for pin, info in cell["pins"].items():
                if info["direction"] == "output" and info["function"] and not cell["sequential"]:
                    self.functions[(kind, pin)] = compile_function(info["function"])
        self.constant = {}
        self.sensitive_cache = {}

    def port_bit(self, name):
        return self.ports[name]["bits"][0]

    def kind(self, cell):
        return self.cells[cell]["type"]

    def pin_bit(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def is_flop(self, cell):
        return set(FLOP_PINS.values()) <= set(self.cells[cell]["connections"])

    def is_gate(self, cell):
        return set(GATE_PINS.values()) <= set(self.cells[cell]["connections"])

    def is_pad(self, cell):
        return self.kind(cell).startswith("sg13g2_IOPad")

    def is_macro(self, cell):
        return self.kind(cell).startswith("RM_IHPSG13_")

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.constant.get(bit)

    def combinational(self, cell):
        """Output pin and input pins of a cell that passes values without a clock."""
        kind = self.kind(cell)
        if self.is_pad(cell):
            connections = self.cells[cell]["connections"]
            if "p2c" in connections and "pad" in connections:
                directions = self.cells[cell]["port_directions"]
                out = "p2c" if directions["p2c"] == "output" else "pad"
                return out, ["pad" if out == "p2c" else "c2p"]
            return None
        outputs = [pin for (k, pin) in self.functions if k == kind]
        if len(outputs) != 1:
            return None
        names, _ = self.functions[(kind, outputs[0])]
        return outputs[0], names

    def propagate_constants(self, fixed):
        """Constants from tie cells and the fixed port values, through every combinational cell."""
        self.constant = dict(fixed)
        changed = True
        while changed:
            changed = False
            for cell in self.cells:
                shape = self.combinational(cell)
                if shape is None:
                    continue
                out, inputs = shape
                out_bit = self.pin_bit(cell, out)
                if out_bit in self.constant:
                    continue
                if self.is_pad(cell):
                    known = self.value(self.pin_bit(cell, inputs[0]))
                    if known is not None:
                        self.constant[out_bit] = known
                        changed = True
                    continue
                _, function = self.functions[(self.kind(cell), out)]
                known = {pin: self.value(self.pin_bit(cell, pin)) for pin in inputs}
                free = [pin for pin in inputs if known[pin] is None]
                results = set()
                for values in itertools.product((False, True), repeat=len(free)):
                    assignment = {pin: bool(known[pin]) for pin in inputs if known[pin] is not None}
                    assignment.update(zip(free, values))
                    results.add(function(assignment))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    self.constant[out_bit] = int(results.pop())
                    changed = True

    def sensitive_inputs(self, cell):
        """Inputs on which the output depends, with the other inputs at their constants."""
        shape = self.combinational(cell)
        if shape is None:
            return None, []
        out, inputs = shape
        if self.is_pad(cell):
            return out, inputs
        known = tuple(self.value(self.pin_bit(cell, pin)) for pin in inputs)
        key = (self.kind(cell), known)
        if key not in self.sensitive_cache:
            _, function = self.functions[(self.kind(cell), out)]
            fixed = {pin: bool(v) for pin, v in zip(inputs, known) if v is not None}
            free = [pin for pin, v in zip(inputs, known) if v is None]
            result = []
            for pin in free:
                others = [p for p in free if p != pin]
                for values in itertools.product((False, True), repeat=len(others)):
                    assignment = dict(fixed)
                    assignment.update(zip(others, values))
                    low = function({**assignment, pin: False})
                    high = function({**assignment, pin: True})
                    if low != high:
                        result.append(pin)
                        break
            self.sensitive_cache[key] = result
        return out, self.sensitive_cache[key]

    def fanout(self, bit):
        """(cell, pin, output bit or None) for each load of a bit that still depends on it."""
        for cell, pin in self.loads.get(bit, []):
            out, sensitive = self.sensitive_inputs(cell)
            if out is not None:
                if pin in sensitive:
                    yield cell, pin, self.pin_bit(cell, out)
            else:
                yield cell, pin, None

    def transparent_source(self, bit):
        """Walk back through cells with a single live input (buffers, inverters, resolved muxes)."""
        while bit in self.driver:
            cell, _ = self.driver[bit]
            out, sensitive = self.sensitive_inputs(cell)
            if out is None or len(sensitive) != 1:
                break
            bit = self.pin_bit(cell, sensitive[0])
        return bit

    def best_name(self, bit):
        names = self.names.get(bit, [])
        return min(names, key=lambda n: (n.count("."), len(n))) if names else f"net{bit}"


def register_of(cell):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", cell)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"^u_core\.", "", name)
    return name


def generated(name):
    return re.search(r"(^|\.)_\d+_$", name) is not None


def module_path(cell):
    return cell.rsplit(".", 1)[0] if "." in cell else ""


# ANALYSIS
def analyse(netlist, fixed_ports):
    fixed = {netlist.port_bit(port): value for port, value in fixed_ports.items()}
    netlist.propagate_constants(fixed)

    flops = [c for c in netlist.cells if netlist.is_flop(c)]
    sync = {c for c in flops if netlist.cells[c]["attributes"].get("rdc_sync")}

    # reset roots and the pins that assert each
    root_of = {}
    for flop in flops:
        reset_bit = netlist.pin_bit(flop, FLOP_PINS["reset"])
        if netlist.value(reset_bit) == 1:
            root_of[flop] = None
        else:
            root_of[flop] = netlist.transparent_source(reset_bit)
    input_bits = {bits["bits"][0]: name for name, bits in netlist.ports.items() if bits["direction"] == "input"}
    pins_cache = {}

    def asserting_pins(root, trail=()):
        if root is None:
            return frozenset()
        if root in pins_cache:
            return pins_cache[root]
        if root in trail:
            raise RuntimeError(f"reset loop at {netlist.best_name(root)}")
        found = set()
        stack = [root]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in input_bits:
                found.add(input_bits[bit])
                continue
            if bit not in netlist.driver:
                continue
            cell, _ = netlist.driver[bit]
            if netlist.is_flop(cell):
                found |= asserting_pins(root_of[cell], trail + (root,))
                continue
            out, sensitive = netlist.sensitive_inputs(cell)
            if out is None:
                raise RuntimeError(f"reset {netlist.best_name(root)} comes from {cell}, which is not understood")
            stack.extend(netlist.pin_bit(cell, pin) for pin in sensitive)
        pins_cache[root] = frozenset(found)
        return pins_cache[root]

    roots = sorted({r for r in root_of.values() if r is not None})
    domain_pins = {root: asserting_pins(root) for root in roots}

    # the tree of each root: every net that carries it through buffers and resolved muxes
    tree_of = {}
    tree_cells = set()
    for root in roots:
        tree = {root}
        stack = [root]
        while stack:
            bit = stack.pop()
            for cell, pin, out in netlist.fanout(bit):
                if out is None or out in tree:
                    continue
                _, sensitive = netlist.sensitive_inputs(cell)
                if len(sensitive) == 1:
                    tree.add(out)
                    tree_cells.add(cell)
                    stack.append(out)
        tree_of[root] = tree

    def root_name(root):
        if root in input_bits:
            return input_bits[root]
        cell, _ = netlist.driver[root]
        # a synchronizer output is named by its parent, otherwise by the driving cell's module
        scope = module_path(module_path(cell)) if cell in sync else module_path(cell)
        candidates = [n for b in tree_of[root] for n in netlist.names.get(b, [])
                      if module_path(n) == scope and not generated(n)]
        if not candidates:
            return " & ".join(sorted(asserting_pins(root)))
        return min(candidates, key=len).rsplit(".", 1)[-1]

    names = {root: root_name(root) for root in roots}
    if len(set(names.values())) != len(names):
        raise RuntimeError(f"two reset roots share a name: {sorted(names.values())}")

    def domain_name(root):
        return "none" if root is None else names[root]

    # gated clocks: the flops behind each clock gate output
    gated = defaultdict(list)
    for cell in netlist.cells:
        if netlist.is_gate(cell):
            stack = [netlist.pin_bit(cell, GATE_PINS["out"])]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                for load, pin, out in netlist.fanout(bit):
                    if out is not None:
                        stack.append(out)
                    elif netlist.is_flop(load) and pin == FLOP_PINS["clock"]:
                        gated[cell].append(load)
                    elif netlist.is_gate(load) and pin == GATE_PINS["clock"]:
                        stack.append(netlist.pin_bit(load, GATE_PINS["out"]))

    def endpoints(start_bits, unit=None):
        """Flops, clock-gate groups and macros reached through combinational logic."""
        found = set()
        stack = [(bit, unit) for bit in start_bits]
        seen = set()
        while stack:
            bit, only = stack.pop()
            if (bit, only) in seen:
                continue
            seen.add((bit, only))
            for cell, pin, out in netlist.fanout(bit):
                if only is not None:
                    # a reset tree: leave its own buffers and reset pins, enter one unit's logic
                    if cell in tree_cells or re.sub(r"^u_core\.", "", module_path(cell)) != only:
                        continue
                    if netlist.is_flop(cell) and pin == FLOP_PINS["reset"]:
                        continue
                if out is not None:
                    stack.append((out, None))
                elif netlist.is_flop(cell):
                    if pin == FLOP_PINS["data"]:
                        found.add((cell, "D"))
                    elif pin == FLOP_PINS["clock"]:
                        found.add((cell, "CLK"))
                elif netlist.is_gate(cell):
                    if pin == GATE_PINS["enable"]:
                        for flop in gated[cell]:
                            found.add((flop, "enable"))
                    elif pin == GATE_PINS["clock"]:
                        found.add((cell, "CLK"))
                    else:
                        found.add((cell, pin))
                elif netlist.is_macro(cell):
                    found.add((cell, pin))
        return found

    crossings = defaultdict(set)
    problems = []
    for root in roots:
        source_pins = domain_pins[root]
        if not source_pins:
            continue
        groups = defaultdict(list)
        for flop in flops:
            out = netlist.pin_bit(flop, FLOP_PINS["out"])
            # a synchronizer's output flop speaks for the reset it releases, below
            if root_of[flop] == root and netlist.transparent_source(out) not in tree_of:
                groups[register_of(flop)].append(out)
        sources = [(register, bits, None) for register, bits in sorted(groups.items())]
        # the reset net where it enters data logic, named by the unit it enters
        entry_units = defaultdict(set)
        for bit in tree_of[root]:
            for cell, pin, out in netlist.fanout(bit):
                if cell in tree_cells or (netlist.is_flop(cell) and pin == FLOP_PINS["reset"]):
                    continue
                entry_units[re.sub(r"^u_core\.", "", module_path(cell))].add(bit)
        for unit, bits in sorted(entry_units.items()):
            local = [n for b in tree_of[root] for n in netlist.names.get(b, [])
                     if module_path(n) == "u_core." + unit and not generated(n)]
            label = re.sub(r"^u_core\.", "", min(local, key=len)) if local else f"{names[root]} at {unit}"
            sources.append((label, sorted(bits), unit))
        for label, bits, unit in sources:
            found = endpoints(bits, unit)
            for cell, how in found:
                if how == "CLK":
                    problems.append(f"{names[root]} {label} reaches the clock of {cell}")
                    continue
                if netlist.is_flop(cell):
                    if cell in sync and how == "D":
                        continue
                    destination = root_of[cell]
                    if source_pins <= domain_pins.get(destination, frozenset()):
                        continue
                    crossings[(names[root], label, domain_name(destination))].add(
                        register_of(cell) + (" (enable)" if how == "enable" else ""))
                else:
                    crossings[(names[root], label, "none")].add(register_of(cell) + f" ({how})")
    domains = {names[root]: sorted(domain_pins[root]) for root in roots}
    return crossings, problems, domains


# SPECIFICATION TABLE
def read_table(path, title):
    """Rows of the list-table that follows the line given in title."""
    lines = open(path, encoding="utf-8").read().splitlines()
    try:
        start = lines.index(title)
    except ValueError:
        raise RuntimeError(f"no line '{title}' in {path}")
    rows = []
    row = None
    in_table = False
    for line in lines[start + 1:]:
        if line.startswith(".. list-table::"):
            in_table = True
            continue
        if not in_table:
            continue
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line.startswith("       ") and row is not None:
            row[-1] += " " + line.strip()
        elif line.strip() == "" or line.startswith("   :"):
            continue
        else:
            break
    if not rows:
        raise RuntimeError(f"no list-table after '{title}' in {path}")
    return rows[1:]


def literal(cell):
    return re.findall(r"``([^`]+)``", cell)


def listed(crossing, destination, rows):
    source, signal, target = crossing
    for row in rows:
        if len(row) < 4:
            continue
        if literal(row[0])[:1] != [source] or target not in literal(row[2]):
            continue
        if signal not in literal(row[1]) and "*" not in literal(row[1]):
            continue
        for prefix in literal(row[3]):
            if prefix == "*" or destination == prefix or destination.startswith(prefix + ".") or destination.startswith(prefix + " "):
                return True
    return False


# MAIN
def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of a synthesized netlist")
    parser.add_argument("netlist", help="synthesized Verilog netlist")
    parser.add_argument("--spec", default="doc/specification.rst")
    # The ECO's own checks pick its table of the specification through the environment.
    parser.add_argument("--title", default=os.environ.get("RESET_CROSSINGS_TITLE", "Reset-domain crossings"))
    parser.add_argument("--work", default="build/reset_crossings")
    parser.add_argument("--top", default="saury_qkd")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
                 os.path.join(kit, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    if not os.path.isfile(args.netlist):
        sys.exit(f"reset-crossings: FAIL, no netlist {args.netlist}")
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", open(args.netlist).read())))
    libraries += [os.path.join(kit, f"sg13g2_sram/lib/{m}_typ_1p20V_25C.lib") for m in macros]
    for library in libraries:
        if not os.path.isfile(library):
            sys.exit(f"reset-crossings: FAIL, no library {library}")

    # The sync attribute marks the synchronizer flops before the hierarchy is flattened away.
    os.makedirs(args.work, exist_ok=True)
    json_path = os.path.join(args.work, "netlist.json")
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_verilog {args.netlist}", f"hierarchy -top {args.top}"]
    script += ["setattr -set rdc_sync 1 " + " ".join(f"{m}$*/t:sg13g2_dfrbpq_1" for m in SYNC_MODULES)]
    script += ["setattr -mod -unset keep_hierarchy *", "flatten", f"write_json {json_path}"]
    script_path = os.path.join(args.work, "netlist.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), "-s", script_path])
    if run.returncode != 0:
        sys.exit("reset-crossings: FAIL, yosys did not read the netlist")

    design = json.load(open(json_path))["modules"][args.top]
    wanted = {cell["type"] for cell in design["cells"].values()}
    liberty = {}
    for library in libraries:
        liberty.update(read_liberty(library, wanted))
    netlist = Netlist(design, liberty)
    syncs = sum(1 for c in design["cells"].values() if c["attributes"].get("rdc_sync"))
    if syncs == 0:
        sys.exit("reset-crossings: FAIL, no synchronizer flop found")
    unknown = sorted({netlist.kind(c) for c in netlist.cells
                      if not (netlist.is_flop(c) or netlist.is_gate(c) or netlist.is_macro(c)
                              or netlist.combinational(c))})
    unknown = [k for k in unknown if not k.startswith("sg13g2_IOPad") and k != "$scopeinfo"]
    if unknown:
        sys.exit(f"reset-crossings: FAIL, cells without a model: {' '.join(unknown)}")

    # Functional mode only: in test mode the tester drives every reset pin directly.
    crossings, problems, domains = analyse(netlist, {"test_mode": 0})

    print(f"{syncs} synchronizer flops")
    for name, pins in sorted(domains.items()):
        print(f"reset {name}: asserted by {', '.join(pins) or 'no pin'}")
    try:
        rows = read_table(args.spec, args.title)
    except (OSError, RuntimeError) as error:
        problems.append(str(error))
        rows = []
    missing = 0
    for key in sorted(crossings):
        source, signal, target = key
        print(f"crossing {source}: {signal} -> {target}")
        for destination in sorted(crossings[key]):
            mark = "listed" if listed(key, destination, rows) else "NOT LISTED"
            missing += mark != "listed"
            print(f"    {destination}  [{mark}]")
    for problem in problems:
        print(f"problem: {problem}")
    groups = len(crossings)
    flops = sum(len(v) for v in crossings.values())
    if problems or missing:
        print(f"reset-crossings: FAIL, {groups} crossings to {flops} registers, {missing} not in the table, "
              f"{len(problems)} other problems")
        sys.exit(1)
    print(f"reset-crossings: PASS, {groups} crossings to {flops} registers, all in the table")


if __name__ == "__main__":
    main()

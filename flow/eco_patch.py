#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import sys
import threading
from collections import defaultdict


# LIBERTY

# Nearest flops of a new flop's clock whose leaves it may join
CLOCK_LEAF_CHOICES = 16

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.sequential = False

    @property
    def inputs(self):
        return sorted(p for p, d in self.direction.items() if d == "input")

    @property
    def outputs(self):
        return sorted(p for p, d in self.direction.items() if d == "output")


def pin_direction(cell, pin):
    return cell.direction.get(pin, cell.direction.get(pin.split("[")[0]))


def data_inputs(cell, pins):
    """Connected input pins other than clocks, bus bits included."""
    return sorted(p for p in pins if pin_direction(cell, p) == "input"
                  and p not in cell.clocks and p.split("[")[0] not in cell.clocks)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r'(ff|latch|statetable)\s*\(', stripped) or "clock_gating_integrated_cell" in stripped:
                        cell.sequential = True
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if match:
                            cell.direction.setdefault(pin, match.group(1))
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            cell.function[pin] = match.group(1).replace(" ", "")
                        if re.match(r'clock\s*:\s*"?true"?', stripped):
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.sinks = defaultdict(list)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, cells):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    for statement in split_top(module, ";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            direction = match.group(1)
            for name in match.group(5).split(","):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = direction
                else:
                    netlist.ports[name] = direction
            continue
        if re.match(r"(wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco patch: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement.startswith("module") or re.match(r"\w+\s*\(", statement) is None:
                continue
            raise SystemExit(f"eco patch: unread statement: {statement[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master not in cells:
            # fill and tap cells have no signal pins and no timing view
            if body.strip():
                raise SystemExit(f"eco patch: no Liberty cell {master} for {name}")
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(bit) for bit in split_top(value[1:-1], ",", " ")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = clean(value)
        netlist.insts[name] = (master, pins)
    for name, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[name] = ("port", name)
        else:
            netlist.sinks[name].append(("port", name))
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        for pin, net in pins.items():
            direction = pin_direction(cell, pin)
            if direction == "output":
                netlist.driver[net] = (name, pin)
            elif direction == "input":
                netlist.sinks[net].append((name, pin))
    return netlist


def split_top(text, separator, escaped_suffix=""):
    """Split Verilog text at a separator, keeping escaped names whole (an
    escaped name runs to the next white space and may hold the separator).
    An escaped name gets escaped_suffix appended, in place of the white space
    that ended it."""
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + escaped_suffix)
            index = end
            continue
        if char == separator:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


# SIGNATURES
# Synthesis restructures logic far from a change, so nets are matched by
# function, not by shape: both netlists are simulated on the same random
# values at registers, ports and macro outputs, and a net's signature is its
# value over all patterns. The patterns are biased in four blocks (ones with
# probability 1/2, 1/4, 3/4 and 1/16), which reaches wide compares and
# decoders. Equal signatures are a hint only, and every patched database is
# proved equal to its synthesis afterwards.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def base_type(master):
    name = re.sub(r"_\d+$", "", master.split("__", 1)[-1])
    return "inv" if name.startswith("clkinv") else name


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def leaf_value(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    quarter = WIDTH // 4

    def word():
        return generator.getrandbits(quarter)
    half = word()
    low = word() & word()
    high = word() | word()
    rare = word() & word() & word() & word()
    return half | (low << quarter) | (high << 2 * quarter) | (rare << 3 * quarter)


class Signatures:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}
        self.functions = {}

    def kind(self, inst):
        master = self.netlist.insts[inst][0]
        cell = self.cells[master]
        if cell.sequential or not cell.outputs or master.startswith("sky130_sram"):
            return "register"
        if master.split("__")[-1].startswith("conb"):
            return "constant"
        if len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.function.get(cell.outputs[0]) in (cell.inputs[0], f"({cell.inputs[0]})"):
            return "buffer"
        return "logic"

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            text = self.cells[master].function.get(pin)
            if not text:
                raise SystemExit(f"eco patch: no function for {master}/{pin}")
            text = text.replace("!", "~").replace("+", "|").replace("*", "&")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)
            self.functions[(master, pin)] = eval(f"lambda v: ({text}) & MASK")
        return self.functions[(master, pin)]

    def value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = 0
        elif driver[0] == "port":
            value = leaf_value("port " + net)
        else:
            inst, pin = driver
            kind = self.kind(inst)
            master, pins = self.netlist.insts[inst]
            if kind == "register":
                if pin == "Q_N":
                    value = MASK ^ leaf_value(f"register {register_key(inst)} Q")
                else:
                    value = leaf_value(f"register {register_key(inst)} {pin}")
            elif kind == "constant":
                value = MASK if pin == "HI" else 0
            else:
                inputs = {name: self.value(pins[name]) if name in pins else 0 for name in self.cells[master].inputs}
                value = self.function(master, pin)(inputs)
        self.memo[net] = value
        return value


def read_locations(path):
    """Placed origins of the DEF's components, in database units."""
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


# PATCH
def diverse(value):
    ones = bin(value).count("1")
    return WIDTH // 256 <= ones <= WIDTH - WIDTH // 256


class Patch:
    def __init__(self, args, cells):
        self.args = args
        self.cells = cells
        self.tag = args.tag
        self.old = read_netlist(args.database_netlist, cells)
        self.new = read_netlist(args.new_netlist, cells)
        self.locations = read_locations(args.database_def)
        self.old_signatures = Signatures(self.old, cells)
        self.new_signatures = Signatures(self.new, cells)
        self.made_cells = []
        self.made_nets = []
        self.connect = []
        self.disconnect = []
        self.realized = {}
        self.chain_of = {}
        self.reused = 0
        self.rectified = 0
        self.joined = 0
        self.term_cache = {}

        # database nets by signature, for reuse where the function is varied enough
        self.by_signature = defaultdict(list)
        for net in self.old.driver:
            value = self.old_signatures.value(net)
            if diverse(value):
                self.by_signature[value].append(net)

    def registers(self, netlist, signatures):
        found = {}
        for name, (master, _) in netlist.insts.items():
            if signatures.kind(name) == "register" and self.cells[master].outputs and not self.gate_copy(netlist, signatures, name):
                found[register_key(name)] = name
        return found

    def gate_copy(self, netlist, signatures, name):
        """A copy of a clock gate that the layout placed beside an SRAM clock pin. It is named
        after its gate, takes the same enable and test enable, and follows its gate's changes."""
        match = re.fullmatch(r"(.+)_clk[01]", name)
        if not match or match.group(1) not in netlist.insts:
            return False
        gate = match.group(1)
        master, pins = netlist.insts[name]
        gate_master, gate_pins = netlist.insts[gate]
        if "dlclkp" not in master or "dlclkp" not in gate_master:
            return False
        for pin in ("GATE", "SCE"):
            if signatures.value(pins[pin]) != signatures.value(gate_pins[pin]):
                raise SystemExit(f"eco patch: {name} is named as a copy of {gate}, but its {pin} differs")
        self.copies.setdefault(gate, []).append(name)
        return True

    def distance(self, net, context):
        driver = self.old.driver.get(net)
        here = self.locations.get(context)
        there = self.locations.get(driver[0]) if driver and driver[0] != "port" else None
        if here is None or there is None:
            return 0
        return abs(here[0] - there[0]) + abs(here[1] - there[1])

    def copy_cost(self, net, found=None):
        """The cells that realize() would copy for a net of the new netlist."""
        found = set() if found is None else found
        stack = [net]
        while stack:
            net = stack.pop()
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "port" or net in self.realized:
                continue
            inst = driver[0]
            if inst in found or self.new_signatures.kind(inst) in ("register", "constant"):
                continue
            if self.new_signatures.value(net) in self.by_signature:
                continue
            found.add(inst)
            master, pins = self.new.insts[inst]
            stack.extend(pins[p] for p in self.cells[master].inputs if p in pins)
        return found

    def rectify(self, old_net, new_net, context):
        """A net for a register input that changes function. Where the new function only adds
        ones to the old one, or only removes some, the old net is kept and ORed or ANDed with
        the cheapest net of the new cone that makes up the difference; otherwise the whole new
        cone is copied."""
        old = self.old_signatures.value(old_net)
        new = self.new_signatures.value(new_net)
        whole = len(self.copy_cost(new_net))
        if old & ~new & MASK == 0:
            gate, ones, zeros = "sky130_fd_sc_hd__or2_1", new & ~old, MASK & ~new
        elif new & ~old & MASK == 0:
            gate, ones, zeros = "sky130_fd_sc_hd__and2_1", new, old & ~new
        else:
            return self.realize(new_net, context)
        best = None
        cone = self.copy_cost(new_net)
        candidates = {pins[p] for inst in cone for master, pins in [self.new.insts[inst]]
                      for p in self.cells[master].inputs + self.cells[master].outputs if p in pins}
        terms = []
        for net in sorted(candidates):
            value = self.new_signatures.value(net)
            for inverted in (False, True):
                term = MASK & ~value if inverted else value
                terms.append((len(self.copy_cost(net)) + inverted, net, inverted, term))
                if term & ones != ones or term & zeros:
                    continue
                cost = terms[-1][0] + 1
                if best is None or cost < best[0]:
                    best = (cost, net, inverted, None)

        # A term of the new cone that is right only where a database net
        # leaves it free, such as a register's hold arm, is joined with that
        # net: OR where the net covers the ones that the term misses, AND
        # where it clears the zeros that the term leaves. Database nets come
        # at no cost, the nearest first.
        covering = [(net, inverted, value) for net, inverted, value in self.database_terms(context)
                    if value & zeros == 0]
        clearing = [(net, inverted, value) for net, inverted, value in self.database_terms(context)
                    if value & ones == ones]
        for cost, net, inverted, term in sorted(terms, key=lambda t: t[0]):
            if best is not None and cost + 2 >= best[0]:
                break
            if term & zeros == 0:
                missed = ones & ~term
                for other, other_inverted, value in covering:
                    if value & missed == missed:
                        best = (cost + 2 + other_inverted, net, inverted, ("or2", other, other_inverted))
                        break
            if term & ones == ones and (best is None or cost + 2 < best[0]):
                left = zeros & term
                for other, other_inverted, value in clearing:
                    if value & left == 0:
                        best = (cost + 2 + other_inverted, net, inverted, ("and2", other, other_inverted))
                        break
        if best is None or best[0] >= whole:
            return self.realize(new_net, context)
        _, net, inverted, joined = best
        term = self.realize(net, context)
        if inverted:
            term = self.add_gate("sky130_fd_sc_hd__inv_1", {"A": term}, "Y")
        if joined is not None:
            join_gate, other, other_inverted = joined
            if other_inverted:
                other = self.add_gate("sky130_fd_sc_hd__inv_1", {"A": other}, "Y")
            term = self.add_gate(f"sky130_fd_sc_hd__{join_gate}_1", {"A": term, "B": other}, "X")
            self.joined += 1
        self.rectified += 1
        return self.add_gate(gate, {"A": old_net, "B": term}, "X")

    def database_terms(self, context):
        """Database nets and their complements as (net, inverted, value), the nearest to the
        context first, one net for each function."""
        if context not in self.term_cache:
            found = []
            for value, nets in self.by_signature.items():
                net = min(nets, key=lambda n: (self.distance(n, context), n))
                driver = self.old.driver[net]
                if driver[0] != "port" and self.old_signatures.kind(driver[0]) == "constant":
                    continue
                found.append((self.distance(net, context), net, False, value))
                found.append((self.distance(net, context), net, True, MASK & ~value))
            self.term_cache[context] = [(net, inverted, value) for _, net, inverted, value in sorted(found)]
        return self.term_cache[context]

    def add_gate(self, master, inputs, output):
        name = f"{self.tag}_cell_{len(self.made_cells)}"
        out_net = f"{self.tag}_net_{len(self.made_nets)}"
        self.made_cells.append([name, master, None])
        self.made_nets.append(out_net)
        self.connect.append((name, output, out_net))
        for pin, net in inputs.items():
            self.connect.append((name, pin, net))
        return out_net

    def realize(self, net, context):
        """A database net that carries the new netlist's net, copying logic where none does."""
        if net in self.realized:
            return self.realized[net]
        value = self.new_signatures.value(net)
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco patch: {net} of the new netlist has no driver")
        if driver[0] == "port":
            if net not in self.old.driver:
                raise SystemExit(f"eco patch: input port {net} is not in the database")
            return net
        inst, pin = driver
        kind = self.new_signatures.kind(inst)
        if kind == "register":
            key = register_key(inst)
            if key not in self.old_registers:
                return self.realized[net]
            old_inst = self.old_registers[key]
            old_net = self.old.insts[old_inst][1].get(pin)
            if old_net is None:
                raise SystemExit(f"eco patch: {old_inst} has no {pin} connected")
            return old_net
        if kind != "constant" and value in self.by_signature:
            self.reused += 1
            return min(self.by_signature[value], key=lambda n: (self.distance(n, context), n))
        master, pins = self.new.insts[inst]
        name = f"{self.tag}_cell_{len(self.made_cells)}"
        self.made_cells.append([name, master, None])
        for output in self.cells[master].outputs:
            if output in pins:
                out_net = f"{self.tag}_net_{len(self.made_nets)}"
                self.made_nets.append(out_net)
                self.realized[pins[output]] = out_net
                self.connect.append((name, output, out_net))
        for input_pin in self.cells[master].inputs:
            if input_pin in pins:
                self.connect.append((name, input_pin, self.realize(pins[input_pin], context)))
        return self.realized[net]

    def run(self):
        self.copies = {}
        self.old_registers = self.registers(self.old, self.old_signatures)
        new_registers = self.registers(self.new, self.new_signatures)
        changed = []
        added = [name for key, name in sorted(new_registers.items()) if key not in self.old_registers]
        for key, new_name in sorted(new_registers.items()):
            if key not in self.old_registers:
                continue
            new_master, new_pins = self.new.insts[new_name]
            old_name = self.old_registers[key]
            old_master, old_pins = self.old.insts[old_name]
            for pin in data_inputs(self.cells[new_master], new_pins):
                if pin_direction(self.cells[old_master], pin) != "input":
                    raise SystemExit(f"eco patch: {old_name} ({old_master}) has no pin {pin} that {new_master} has")
                need = self.new_signatures.value(new_pins[pin])
                have = self.old_signatures.value(old_pins[pin]) if pin in old_pins else None
                if need != have:
                    changed.append((old_name, pin, new_pins[pin]))
                    changed.extend((copy, pin, new_pins[pin]) for copy in self.copies.get(old_name, []))
        removed = sorted(name for key, name in self.old_registers.items() if key not in new_registers)

        # new flops first, so that copied logic can read them
        self.create_registers(added)
        for old_name, pin, new_net in changed:
            source = self.rectify(self.old.insts[old_name][1][pin], new_net, old_name)
            self.disconnect.append((old_name, pin))
            self.connect.append((old_name, pin, source))
        # A new flop's input that the database already carries, such as a reset, is joined
        # once the flop is placed, to the nearest net of that function (a leaf of a reset
        # tree, not its root).
        deferred = []
        for new_name in added:
            new_master, new_pins = self.new.insts[new_name]
            for pin in data_inputs(self.cells[new_master], new_pins):
                if self.reusable(new_pins[pin]):
                    deferred.append((new_name, pin, self.new_signatures.value(new_pins[pin])))
                else:
                    self.connect.append((new_name, pin, self.realize(new_pins[pin], new_name)))

        outputs_changed = []
        for port, direction in sorted(self.new.ports.items()):
            if direction != "output" or any(re.fullmatch(p, port) for p in self.args.ignore_port):
                continue
            if port not in self.old.ports or self.old_signatures.value(port) != self.new_signatures.value(port):
                outputs_changed.append(port)
        if outputs_changed:
            raise SystemExit(f"eco patch: output ports change, which this patch does not handle: {outputs_changed}")
        dead_cells, dead_nets = self.sweep(removed)
        self.place(set(dead_cells))
        self.join_nearest(deferred, set(dead_cells), set(dead_nets))
        self.join_registers(added, new_registers)
        return changed, added, removed, dead_cells, dead_nets

    def reusable(self, net):
        """Whether realize() would take a net of the new netlist from the database by signature."""
        if net in self.realized:
            return False
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        if self.new_signatures.kind(driver[0]) in ("register", "constant"):
            return False
        return self.new_signatures.value(net) in self.by_signature

    def join_nearest(self, deferred, dead_cells, dead_nets):
        """Each deferred pin of a placed new flop takes the database net of its function whose
        driver lies nearest, among the nets that the patch keeps."""
        placed = {name: place for name, _, place in self.made_cells}
        for new_name, pin, value in deferred:
            x0, y0 = placed[new_name]
            options = []
            for net in self.by_signature[value]:
                driver = self.old.driver[net]
                if net in dead_nets or driver[0] in dead_cells:
                    continue
                there = None if driver[0] == "port" else self.locations.get(driver[0])
                far = float("inf") if there is None else abs(there[0] - x0) + abs(there[1] - y0)
                options.append((far, net))
            if not options:
                raise SystemExit(f"eco patch: no net of the database is left for {new_name}/{pin}")
            self.reused += 1
            self.connect.append((new_name, pin, min(options)[1]))

    def create_registers(self, added):
        """New flops as scan twins with their outputs; clock and chain come once they are placed."""
        for new_name in added:
            new_master, new_pins = self.new.insts[new_name]
            twin = "sky130_fd_sc_hd__s" + new_master.split("__", 1)[1]
            if twin not in self.cells:
                raise SystemExit(f"eco patch: no scan twin {twin} for {new_name}")
            q_net = new_pins.get("Q")
            if q_net is None or set(self.cells[new_master].outputs) != {"Q"}:
                raise SystemExit(f"eco patch: {new_name} must have Q as its only output")
            self.made_cells.append([new_name, twin, None])
            self.made_nets.append(q_net)
            self.realized[q_net] = q_net
            self.connect.append((new_name, "Q", q_net))

    def place(self, dead):
        """Each new cell at the mean place of the cells that share its nets, new ones included,
        found by repeated averaging with the cells of the start held in place."""
        made = {name for name, _, _ in self.made_cells}
        members = defaultdict(set)
        for inst, _, net in self.connect:
            members[net].add(inst)
        for net, insts in members.items():
            driver = self.old.driver.get(net)
            if driver is not None and driver[0] != "port" and driver[0] not in made:
                insts.add(driver[0])
        neighbours = defaultdict(list)
        for insts in members.values():
            for inst in insts & made:
                neighbours[inst].extend(other for other in insts if other != inst)

        def fixed(inst):
            return inst not in made and inst not in dead and inst in self.locations

        def mean(points):
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        every = [self.locations[n] for inst in made for n in neighbours[inst] if fixed(n)]
        if not every:
            raise SystemExit("eco patch: the new cells connect to no placed cell")
        position = {}
        for inst in sorted(made):
            points = [self.locations[n] for n in neighbours[inst] if fixed(n)]
            position[inst] = mean(points) if points else mean(every)
        for _ in range(200):
            for inst in sorted(made):
                points = [self.locations[n] if fixed(n) else position[n] for n in neighbours[inst]
                          if fixed(n) or n in made]
                if points:
                    position[inst] = mean(points)
        for entry in self.made_cells:
            entry[2] = (round(position[entry[0]][0]), round(position[entry[0]][1]))

    def join_registers(self, added, new_registers):
        """Each new flop takes the scan enable and chain place of the nearest flop of its
        clock that does not end a chain, and the clock leaf with the fewest sinks among
        those of the nearest flops of its clock."""
        self.relative_of = {}
        chained = {}
        joined = defaultdict(int)
        placed = {name: place for name, _, place in self.made_cells}
        masters = {name: master for name, master, _ in self.made_cells}
        for new_name in added:
            new_master, new_pins = self.new.insts[new_name]
            clock_pins = sorted(self.cells[new_master].clocks)
            if len(clock_pins) != 1:
                raise SystemExit(f"eco patch: {new_name} has clock pins {clock_pins}")
            clock_net = new_pins[clock_pins[0]]
            x0, y0 = placed[new_name]
            relatives = []
            for key, old_name in self.old_registers.items():
                if key not in new_registers or "SCD" not in self.old.insts[old_name][1]:
                    continue
                if self.new.insts[new_registers[key]][1].get(clock_pins[0]) != clock_net:
                    continue
                x, y = self.locations[old_name]
                relatives.append((abs(x - x0) + abs(y - y0), old_name))
            for _, relative in sorted(relatives):
                successor = self.chain_successor(chained.get(relative, relative))
                if successor is not None:
                    break
            else:
                raise SystemExit(f"eco patch: no flop of the clock of {new_name} can take it into its chain")
            successor, successor_pin, chain_net = successor
            self.relative_of[new_name] = relative
            self.chain_of[new_name] = self.chain_index(relative)
            old_pins = self.old.insts[relative][1]
            q_net = new_pins["Q"]

            # Leaves are sized to the clock-pin slew limit, so new flops are spread
            # over the leaves of the nearest flops, one to a leaf while any is left,
            # the least loaded first.
            leaves = []
            for _, near in sorted(relatives)[:CLOCK_LEAF_CHOICES]:
                leaf = self.old.insts[near][1]["CLK"]
                leaves.append((joined[leaf], len(self.old.sinks.get(leaf, [])), leaf))
            leaf = min(leaves)[2]
            joined[leaf] += 1
            self.connect.append((new_name, clock_pins[0], leaf))
            self.connect.append((new_name, "SCE", old_pins["SCE"]))

            # the relative, or the last flop put after it, feeds the new one
            self.connect.append((new_name, "SCD", chain_net))
            self.disconnect.append((successor, successor_pin))
            self.connect.append((successor, successor_pin, q_net))
            self.old.insts[new_name] = (masters[new_name], {"Q": q_net, "SCD": chain_net})
            self.old.driver[q_net] = (new_name, "Q")
            self.old.sinks[q_net] = [(successor, successor_pin)]
            self.old.sinks[chain_net] = [s for s in self.old.sinks[chain_net] if s != (successor, successor_pin)]
            self.old.sinks[chain_net].append((new_name, "SCD"))
            chained[relative] = new_name

    def repeater(self, inst):
        """A buffer or an inverter, which a scan chain may pass through."""
        return self.old_signatures.kind(inst) == "buffer" or base_type(self.old.insts[inst][0]) in ("inv", "bufinv")

    def chain_index(self, inst):
        """The scan_in port that a flop's chain starts from."""
        seen = set()
        while inst not in seen:
            seen.add(inst)
            net = self.old.insts[inst][1]["SCD"]
            driver = self.old.driver.get(net)
            while driver is not None and driver[0] != "port" and self.repeater(driver[0]):
                master, pins = self.old.insts[driver[0]]
                net = pins[self.cells[master].inputs[0]]
                driver = self.old.driver.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if match:
                    return int(match.group(1))
                break
            inst = driver[0]
        raise SystemExit(f"eco patch: the chain of {inst} starts from no scan_in port")

    def chain_successor(self, inst):
        """The scan data pin fed from this flop's Q through buffers: (inst, pin, net at that pin),
        or None where the flop ends its chain."""
        frontier = [self.old.insts[inst][1]["Q"]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in self.old.sinks.get(net, []):
                if sink == "port":
                    return None
                if pin == "SCD":
                    return (sink, pin, net)
                if self.repeater(sink):
                    master, pins = self.old.insts[sink]
                    frontier.extend(pins[o] for o in self.cells[master].outputs if o in pins)
        raise SystemExit(f"eco patch: no scan successor of {inst}")

    def sweep(self, removed):
        """Cells whose every output lost its loads through the patch, and the nets left without a driver."""
        dropped = set(self.disconnect)
        added_loads = defaultdict(set)
        for inst, pin, net in self.connect:
            added_loads[net].add((inst, pin))
        dead = set(removed)

        def live_loads(net):
            loads = [(i, p) for i, p in self.old.sinks.get(net, []) if (i, p) not in dropped
                     and i not in dead and not self.is_diode(i)]
            return loads + [load for load in added_loads.get(net, ()) if load[0] not in dead]

        work = [self.old.insts[inst][1][pin] for inst, pin in dropped if pin in self.old.insts.get(inst, (None, {}))[1]]
        for inst in removed:
            work.extend(self.old.insts[inst][1].values())
        while work:
            net = work.pop()
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "port" or live_loads(net):
                continue
            inst = driver[0]
            if inst in dead or inst.startswith("spare_") or self.old_signatures.kind(inst) in ("register", "constant"):
                continue
            master, pins = self.old.insts[inst]
            if any(live_loads(pins[o]) for o in self.cells[master].outputs if o in pins):
                continue
            dead.add(inst)
            work.extend(pins[i] for i in self.cells[master].inputs if i in pins)

        dead_nets = set()
        for inst in dead:
            for net in self.old.insts[inst][1].values():
                driver = self.old.driver.get(net)
                if driver is not None and (driver[0] == "port" or driver[0] not in dead):
                    continue
                if live_loads(net):
                    raise SystemExit(f"eco patch: {net} keeps loads but loses its driver")
                dead_nets.add(net)
        diodes = {sink for net in dead_nets for sink, _ in self.old.sinks.get(net, []) if self.is_diode(sink)}
        return sorted(dead | diodes), sorted(dead_nets)

    def is_diode(self, inst):
        if inst == "port" or inst not in self.old.insts:
            return False
        return self.old.insts[inst][0].split("__")[-1].startswith("diode")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed database from a new synthesis.")
    parser.add_argument("--database-netlist", required=True)
    parser.add_argument("--database-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tag", required=True)
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports, as patterns, that are not compared")
    parser.add_argument("--chain-report", required=True, help="the start's scan chain lengths")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    patch = Patch(args, cells)
    changed, added, removed, dead_cells, dead_nets = patch.run()

    # New cells and nets take the database's form of a name from an escaped identifier, with
    # its brackets escaped, as the names that the layout tools read from the netlist have;
    # otherwise parasitics written from the layout name them apart from the netlist.
    made = {name for name, _, _ in patch.made_cells} | set(patch.made_nets)

    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]") if name in made else name

    with open(args.out, "w") as out:
        out.write("# Written by flow/eco_patch.py from the routed netlist and the new synthesis.\n")
        out.write(f"set eco_disconnect [list {' '.join('[list ' + tcl_list(d) + ']' for d in patch.disconnect)}]\n")
        out.write(f"set eco_remove [list {tcl_list(dead_cells)}]\n")
        out.write(f"set eco_remove_nets [list {tcl_list(dead_nets)}]\n")
        out.write(f"set eco_nets [list {tcl_list(database_name(n) for n in patch.made_nets)}]\n")
        cells_text = " ".join("[list {%s} %s %d %d]" % (database_name(n), m, x, y) for n, m, (x, y) in patch.made_cells)
        out.write(f"set eco_cells [list {cells_text}]\n")
        connect = [(database_name(inst), pin, database_name(net)) for inst, pin, net in patch.connect]
        out.write(f"set eco_connect [list {' '.join('[list ' + tcl_list(c) + ']' for c in connect)}]\n")

    # chain lengths with the new flops, for the scan shift check
    lines = []
    for line in open(args.chain_report):
        fields = line.split()
        if len(fields) > 3 and fields[0] == "chain":
            index = int(fields[1])
            fields[3] = str(int(fields[3]) + sum(1 for c in patch.chain_of.values() if c == index))
            line = " ".join(fields) + "\n"
        lines.append(line)
    with open(os.path.join(os.path.dirname(args.out), "scan_chains.txt"), "w") as chains:
        chains.writelines(lines)

    with open(args.report, "w") as report:
        report.write(f"registers with a new fan-in {len({c[0] for c in changed})}\n")
        report.write(f"register pins rewired {len(changed)}\n")
        report.write(f"registers added {len(added)}\n")
        report.write(f"registers removed {len(removed)}\n")
        report.write(f"cells copied {len(patch.made_cells) - len(added)}\n")
        report.write(f"nets taken from the database by signature {patch.reused}\n")
        report.write(f"register inputs kept and ORed or ANDed with a difference term {patch.rectified}\n")
        report.write(f"difference terms joined with a database net {patch.joined}\n")
        report.write(f"cells removed {len(dead_cells)}\n")
        for old_name, pin, _ in changed:
            report.write(f"rewired {old_name}/{pin}\n")
        for name in added:
            report.write(f"added {name} on chain {patch.chain_of[name]}\n")
        for name in removed:
            report.write(f"removed register {name}\n")
        for name in dead_cells:
            report.write(f"removed {name}\n")


def guarded():
    try:
        main()
    except SystemExit as stop:
        failure.append(stop.code)
    except Exception as error:
        failure.append(f"eco patch: {type(error).__name__}: {error}")
        raise


# Cones are walked by recursion, which needs a deep stack.
failure = []
if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=guarded)
    thread.start()
    thread.join()
    if failure and failure[0] not in (None, 0):
        sys.exit(failure[0])

#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import read_liberty, read_locations, read_netlist, tcl_list  # noqa: E402

# Load of a routed wire and of an input pin, for the choice of taps
WIRE_PF_PER_UM = 0.0003
PIN_PF = 0.0025

# Cells that pass their input on, with the inversion of each
REPEATERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_\d+$")


# LOGIC OF THE CHANGE
class Logic:
    def __init__(self):
        self.ports = {}   # name -> (direction, attribute, pin reference)
        self.gates = []   # (name, master, {pin: net})


def read_logic(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"spare eco: no module in {path}")
    header, body = match.group(1), match.group(2)
    logic = Logic()
    for entry in header.split(","):
        entry = entry.strip()
        port = re.match(r'\(\*\s*(tap|tap_inverted|drives)\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+wire\s+(\w+)$', entry)
        if not port:
            raise SystemExit(f"spare eco: a port needs one of tap, tap_inverted or drives: {entry}")
        attribute, reference, direction, name = port.groups()
        if (direction == "output") != (attribute == "drives"):
            raise SystemExit(f"spare eco: {name} is an {direction} with {attribute}")
        logic.ports[name] = (direction, attribute, reference)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        gate = re.match(r"(sky130_\w+)\s+(\w+)\s*\((.*)\)$", statement, re.S)
        if not gate:
            raise SystemExit(f"spare eco: unread statement: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([\w']+)\s*\)", gate.group(3)))
        logic.gates.append((gate.group(2), gate.group(1), pins))
    return logic


# DATABASE
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Database:
    def __init__(self, netlist, locations, cells):
        self.netlist = netlist
        self.locations = locations
        self.cells = cells

    def net_of(self, reference):
        inst, pin = reference.rsplit("/", 1)
        if inst not in self.netlist.insts:
            raise SystemExit(f"spare eco: no instance {inst}")
        net = self.netlist.insts[inst][1].get(pin)
        if net is None:
            raise SystemExit(f"spare eco: {reference} is not connected")
        return net

    def pin_points(self, net):
        points = []
        for inst, _ in [self.netlist.driver.get(net)] + self.netlist.sinks.get(net, []):
            if inst is not None and inst in self.locations:
                points.append(self.locations[inst])
        return points

    def tree(self, reference):
        """Nets that carry the signal of an output pin, each with its inversion."""
        start = self.net_of(reference)
        found = {start: False}
        work = [start]
        while work:
            net = work.pop()
            for inst, pin in self.netlist.sinks.get(net, []):
                if inst == "port":
                    continue
                master, pins = self.netlist.insts[inst]
                repeater = REPEATERS.match(master)
                if not repeater or pin != "A":
                    continue
                output = pins.get("X", pins.get("Y"))
                if output is not None and output not in found:
                    found[output] = found[net] ^ ("inv" in repeater.group(1))
                    work.append(output)
        return found


# DRIVE
class Slopes:
    """Rise in output transition per pF of load, read from a cell's Liberty tables
    at an input transition of 0.3 ns, the worse of rise and fall."""

    def __init__(self, paths):
        self.text = "".join(open(path).read() for path in paths)
        self.cache = {}

    @staticmethod
    def interpolate(axis, values, x):
        for k in range(1, len(axis)):
            if x <= axis[k] or k == len(axis) - 1:
                return values[k - 1] + (values[k] - values[k - 1]) * (x - axis[k - 1]) / (axis[k] - axis[k - 1])

    def slope(self, master, pin):
        key = (master, pin)
        if key in self.cache:
            return self.cache[key]
        start = self.text.find(f'cell ("{master}")')
        if start < 0:
            raise SystemExit(f"spare eco: no Liberty cell {master}")
        end = self.text.find("\n    cell (", start + 10)
        cell = self.text[start:end if end > 0 else None]
        at = cell.find(f'pin ("{pin}")')
        if at < 0:
            raise SystemExit(f"spare eco: no pin {pin} on {master}")
        worst = None
        for match in re.finditer(r'(?:rise|fall)_transition\s*\("[^"]*"\)\s*\{(.*?)\}', cell[at:], re.S):
            table = match.group(1)
            slews = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1).split(",")]
            loads = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([-\d.,\s]+)"', table.split("values")[1])]
            by_load = [self.interpolate(slews, [row[j] for row in rows], 0.3) for j in range(len(loads))]
            rise = (self.interpolate(loads, by_load, 0.05) - self.interpolate(loads, by_load, 0.01)) / 0.04
            worst = rise if worst is None else max(worst, rise)
        if worst is None:
            raise SystemExit(f"spare eco: no transition table on {master}/{pin}")
        self.cache[key] = worst
        return worst


# BINDING
class Binding:
    def __init__(self, args, cells):
        self.args = args
        self.logic = read_logic(args.logic)
        self.netlist = read_netlist(args.netlist, cells)
        self.database = Database(self.netlist, read_locations(args.def_file), cells)
        self.cells = cells
        self.slopes = Slopes(args.liberty)
        units = [line.split()[0] for line in open(args.spare_record) if line.strip()]
        if args.unit not in units:
            raise SystemExit(f"spare eco: no spare group for {args.unit} in {args.spare_record}")
        self.group = units.index(args.unit)
        self.low = f"spare_low_{self.group}"
        self.high = f"spare_high_{self.group}"
        self.tie = f"spare_tie_{self.group}"

    def free_spares(self):
        """Spares of the group with every input on the tie and no load, by master."""
        free = defaultdict(list)
        prefix = f"spare_{self.group}_"
        for name, (master, pins) in self.netlist.insts.items():
            if not name.startswith(prefix) or name in self.args.avoid:
                continue
            cell = self.cells[master]
            tied = all(pins.get(pin) == self.low for pin in cell.inputs)
            loaded = any(self.netlist.sinks.get(pins[pin]) for pin in cell.outputs if pin in pins)
            if tied and not loaded:
                free[master].append(name)
        return free

    def port_candidates(self):
        """For each input port, the nets that it may take; for each output port, its pin."""
        candidates = {}
        for name, (direction, attribute, reference) in self.logic.ports.items():
            if direction == "output":
                inst, pin = reference.rsplit("/", 1)
                self.database.net_of(reference)
                if inst not in self.netlist.insts or pin not in self.cells[self.netlist.insts[inst][0]].inputs:
                    raise SystemExit(f"spare eco: {name} drives {reference}, which is not an input pin")
                candidates[name] = [(inst, pin)]
                continue
            inst, pin = reference.rsplit("/", 1)
            master = self.netlist.insts.get(inst, (None,))[0]
            if master is None:
                raise SystemExit(f"spare eco: no instance {inst}")
            if pin in self.cells[master].outputs:
                tree = self.database.tree(reference)
                wanted = attribute == "tap_inverted"
                nets = [net for net, inverted in tree.items() if inverted == wanted]
                if not nets:
                    raise SystemExit(f"spare eco: no {attribute} net of {reference}")
            elif attribute == "tap_inverted":
                raise SystemExit(f"spare eco: {name} takes the inversion of an input pin, {reference}")
            else:
                nets = [self.database.net_of(reference)]
            candidates[name] = nets
        return candidates

    def slope(self, net):
        """Output transition of a net's driver per pF of load, at the slow corner."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return 1.0
        master = self.netlist.insts[driver[0]][0]
        return self.slopes.slope(master, driver[1])

    def nearest_net(self, nets, point, added=None):
        """The net whose driver's output transition is lowest with the new pin,
        counting the pins that earlier gates added to it. A net's load is
        estimated from the half perimeter of its pins and its pin count."""
        best = None
        for net in nets:
            points = self.database.pin_points(net)
            if not points:
                continue
            reach = min(distance(point, p) for p in points)
            loaded = points + (added or {}).get(net, []) + [point]
            xs = [p[0] for p in loaded]
            ys = [p[1] for p in loaded]
            wire_um = (max(xs) - min(xs) + max(ys) - min(ys)) / self.args.dbu
            load_pf = WIRE_PF_PER_UM * wire_um + PIN_PF * len(loaded)
            cost = load_pf * self.slope(net)
            if best is None or cost < best[0]:
                best = (cost, reach, net)
        if best is None:
            raise SystemExit(f"spare eco: no placed pin on any of {nets[:4]}")
        return best[1:]

    def run(self):
        free = self.free_spares()
        candidates = self.port_candidates()
        gates = self.logic.gates
        spare_places = {name: self.database.locations[name] for names in free.values() for name in names}
        centre = self.database.locations[self.tie]

        # fit by master
        need = defaultdict(list)
        for name, master, _ in gates:
            need[master].append(name)
        short = [f"{master}: {len(names)} gates, {len(free.get(master, []))} free spares"
                 for master, names in need.items() if len(names) > len(free.get(master, []))]
        if short:
            raise SystemExit("spare eco: the logic does not fit the group of " + self.args.unit + ": " + "; ".join(short))

        # nets of the logic, by gate pin
        drivers = {}
        for name, master, pins in gates:
            cell = self.cells[master]
            missing = [pin for pin in cell.inputs + cell.outputs if pin not in pins]
            if missing:
                raise SystemExit(f"spare eco: {name} leaves {missing} open; tie an unused input to 1'b0 or 1'b1")
            for pin in cell.outputs:
                drivers[pins[pin]] = name

        place = {}
        for round_number in range(4):
            # each gate's target, the mean of its anchors
            targets = {}
            for name, master, pins in gates:
                anchors = []
                for pin, net in pins.items():
                    if net in candidates and self.logic.ports[net][0] == "input":
                        point = place.get(name, centre)
                        reach, chosen = self.nearest_net(candidates[net], point)
                        anchors.append(min(self.database.pin_points(chosen), key=lambda p: distance(point, p)))
                    elif net in candidates:
                        anchors.append(self.database.locations[candidates[net][0][0]])
                    elif net in drivers and drivers[net] != name and drivers[net] in place:
                        anchors.append(place[drivers[net]])
                    else:
                        for other, _, other_pins in gates:
                            if other != name and other in place and net in other_pins.values():
                                anchors.append(place[other])
                targets[name] = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors)) \
                    if anchors else centre

            # each master's gates on its spares, least total distance
            binding = {}
            for master, names in need.items():
                best = None
                for chosen in itertools.permutations(sorted(free[master]), len(names)):
                    cost = sum(distance(targets[g], spare_places[s]) for g, s in zip(names, chosen))
                    if best is None or cost < best[0]:
                        best = (cost, chosen)
                binding.update(zip(names, best[1]))
            new_place = {g: spare_places[s] for g, s in binding.items()}
            if new_place == place:
                break
            place = new_place
        self.binding = binding
        self.place = place
        self.targets = targets
        self.candidates = candidates

    def write(self):
        prefix = self.args.prefix
        disconnect = []
        connect = []
        nets = []
        taps = []
        added = {}
        for name, master, pins in self.logic.gates:
            spare = self.binding[name]
            cell = self.cells[master]
            for pin in cell.inputs:
                net = pins[pin]
                if net == "1'b0":
                    continue
                disconnect.append((spare, pin))
                if net == "1'b1":
                    if self.high not in nets:
                        nets.append(self.high)
                        connect.append((self.tie, "HI", self.high))
                    connect.append((spare, pin, self.high))
                elif net in self.candidates:
                    reach, chosen = self.nearest_net(self.candidates[net], self.place[name], added)
                    added.setdefault(chosen, []).append(self.place[name])
                    taps.append((name, pin, net, chosen, reach))
                    connect.append((spare, pin, chosen))
                else:
                    connect.append((spare, pin, prefix + net))
            for pin in cell.outputs:
                net = prefix + pins[pin]
                if net not in nets:
                    nets.append(net)
                connect.append((spare, pin, net))
        for port, (direction, _, reference) in self.logic.ports.items():
            if direction != "output":
                continue
            inst, pin = reference.rsplit("/", 1)
            disconnect.append((inst, pin))
            connect.append((inst, pin, prefix + port))
        used = sorted(set(self.binding.values()))
        release = used + ([self.tie] if self.high in nets else [])

        with open(self.args.out, "w") as out:
            out.write(f"# Written by flow/spare_eco.py from {self.args.logic} and the routed netlist.\n")
            out.write(f"set spare_used [list {tcl_list(used)}]\n")
            out.write(f"set spare_release [list {tcl_list(release)}]\n")
            out.write(f"set spare_disconnect [list {' '.join('[list ' + tcl_list(d) + ']' for d in disconnect)}]\n")
            out.write(f"set spare_nets [list {tcl_list(nets)}]\n")
            out.write(f"set spare_connect [list {' '.join('[list ' + tcl_list(c) + ']' for c in connect)}]\n")

        free = self.free_spares()
        dbu = self.args.dbu
        with open(self.args.report, "w") as report:
            report.write(f"group {self.group} of {self.args.unit}, tie {self.tie}\n")
            report.write(f"gates {len(self.logic.gates)}, spares used {len(used)}\n")
            for name in self.args.avoid:
                report.write(f"avoided {name}\n")
            if self.high in nets:
                report.write(f"tie {self.tie} HI on {self.high}\n")
            for master in sorted(free):
                taken = sum(1 for s in used if s in free[master])
                report.write(f"type {master} used {taken} of {len(free[master])}\n")
            for name, master, _ in self.logic.gates:
                spare = self.binding[name]
                x, y = self.place[name]
                tx, ty = self.targets[name]
                report.write(f"gate {name} {master} on {spare} at {x / dbu:.2f} {y / dbu:.2f}, "
                             f"{distance(self.place[name], self.targets[name]) / dbu:.1f} um from its nets' mean\n")
            for name, pin, port, net, reach in taps:
                driver = self.netlist.driver.get(net, ("port", ""))[0]
                master = self.netlist.insts[driver][0] if driver in self.netlist.insts else "port"
                report.write(f"tap {name}/{pin} {port} on {net}, driven by {master}, nearest pin {reach / dbu:.1f} um\n")
            for inst, pin in [d for d in disconnect if not d[0].startswith("spare_")]:
                report.write(f"moved {inst}/{pin}\n")


def main():
    parser = argparse.ArgumentParser(description="Binds a change's gates to free spare cells of a routed database.")
    parser.add_argument("--logic", required=True, help="the change as a netlist of spare cell types")
    parser.add_argument("--netlist", required=True, help="the routed database's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-record", required=True, help="units of the spare groups, in group order")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares that the change must not take")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    binding = Binding(args, read_liberty(args.liberty))
    binding.run()
    binding.write()


if __name__ == "__main__":
    main()

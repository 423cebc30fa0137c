"""Candidate taps of revision 3 in a routed netlist of revision 0.

Every net of the netlist is evaluated over random values of the register
outputs and compared with the functions of u_csr that eco3_spares.v taps,
in true and inverted polarity. The D gates of the response registers are
printed with their input terms, for the read data and the refusal.

    python3 eco/eco3_taps.py NETLIST LIBERTY
"""

import random
import re
import sys
from collections import defaultdict

VECTORS = 512
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


# CELL FUNCTIONS
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = compile(python_expression(match.group(1)), cell, "eval")
    return functions


def python_expression(function):
    tokens = re.findall(r"\w+|[!&|+^()*]", function)
    out = []
    previous = None
    for token in tokens:
        # Liberty writes AND as a space or as *
        if previous and (re.match(r"\w", previous) or previous == ")") and (re.match(r"\w", token) or token in "(!"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "+":
            out.append("|")
        elif token == "*":
            out.append("&")
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "ones")
        elif re.match(r"\w", token):
            out.append('pin["%s"]' % token)
        else:
            out.append(token)
        previous = token
    return " ".join(out)


# EVALUATION
class Evaluator:
    def __init__(self, cells, driver, functions):
        self.cells = cells
        self.driver = driver
        self.functions = functions
        self.mask = (1 << VECTORS) - 1
        self.random = random.Random(1)
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in ("1'b0", "1'h0"):
            return 0
        source = self.driver.get(net)
        master, pins = self.cells[source[0]] if source else (None, {})
        table = self.functions.get(master, {})
        # Register outputs, latches, macros and ports are free variables.
        if source is None or "CLK" in pins or "GATE" in pins or source[1] not in table:
            result = self.random.getrandbits(VECTORS)
        else:
            inputs = {pin: self.value(net_in) for pin, net_in in pins.items() if pin not in table}
            result = eval(table[source[1]], {}, {"pin": inputs, "ones": self.mask}) & self.mask
        self.values[net] = result
        return result

    def register(self, prefix):
        for name, (master, pins) in self.cells.items():
            if name.startswith(prefix + "$"):
                return self.value(pins["Q"])
        sys.exit("eco3_taps: no register " + prefix)


def main():
    sys.setrecursionlimit(200000)
    cells, driver, loads = read_netlist(sys.argv[1])
    evaluator = Evaluator(cells, driver, read_functions(sys.argv[2]))
    mask = evaluator.mask

    def inverse(value):
        return ~value & mask

    # REQUEST FIELDS
    index = [evaluator.register("u_cdc_bridge.hold_addr[%d]" % bit) for bit in (2, 3, 4, 5)]
    is_memory = evaluator.register("u_cdc_bridge.hold_addr[15]")
    write = evaluator.register("u_cdc_bridge.hold_write")
    valid = evaluator.register("u_cdc_bridge.c_req_valid")
    busy = evaluator.register("u_slot_capture.busy")

    def index_is(number):
        result = mask
        for bit, value in enumerate(index):
            result &= value if (number >> bit) & 1 else inverse(value)
        return result

    locked = 0
    for number in range(3, 10):
        locked |= index_is(number)
    refuse = busy & (is_memory | (write & locked))
    targets = {
        "register write": valid & write & inverse(is_memory) & inverse(refuse),
        "memory access": valid & is_memory & inverse(busy),
        "refusal": refuse,
    }

    # MATCHES
    signatures = {net: evaluator.value(net) for net in list(driver)}
    for name, target in targets.items():
        for polarity, wanted in (("true", target), ("inverted", inverse(target))):
            found = [net for net, value in signatures.items() if value == wanted]
            for net in found:
                cell, pin = driver[net]
                print("%-15s %-8s %s/%s %s, %d loads" % (name, polarity, cell, pin,
                                                         cells[cell][0].replace("sky130_fd_sc_hd__", ""), len(loads[net])))
            if not found:
                print("%-15s %-8s none" % (name, polarity))

    # D GATES OF THE RESPONSE REGISTERS
    # A buffer between gate and register is skipped.
    for register in ("u_csr.rsp_error", "u_csr.rsp_rdata[0]", "u_csr.rsp_rdata[1]"):
        name = next(cell for cell in cells if cell.startswith(register + "$"))
        net = cells[name][1]["D"]
        gate = driver[net][0]
        while cells[gate][0].split("__")[1].startswith(("buf", "clkbuf")):
            gate = driver[cells[gate][1]["A"]][0]
        master, pins = cells[gate]
        print("%s D gate %s %s" % (register, gate, master.replace("sky130_fd_sc_hd__", "")))
        for pin, net_in in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                continue
            term = driver.get(net_in)
            mark = ""
            if signatures.get(net_in) == inverse(refuse):
                mark = "  (not refusal)"
            if term:
                print("  %-4s %s/%s %s%s" % (pin, term[0], term[1], cells[term[0]][0].replace("sky130_fd_sc_hd__", ""), mark))


if __name__ == "__main__":
    main()

"""Functional ECO netlist: release 1.0's routed netlist with the changed cones of a new synthesis patched in."""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# LIBERTY
# Only what the patch needs: each cell's pins, their direction and function, whether the cell holds state, and the
# roles of a clock gate's pins.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.box = False
        self.gate = False
        self.enables = []
        self.gate_output = None


def read_liberty(path, cells, box):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in text.split("\n"):
        line = line.strip()
        found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if found and cell is None:
            cell = cells.setdefault(found.group(1), Cell(found.group(1)))
            cell.box = box
            cell_depth = depth
        elif cell is not None:
            found = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", line)
            if found and pin is None:
                pin = {"name": found.group(1), "direction": None, "function": None, "clock": False, "role": None}
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", line):
                cell.sequential = True
            elif re.match(r"clock_gating_integrated_cell\s*:", line):
                cell.gate = True
            elif pin is not None:
                found = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if found and depth == pin_depth + 1:
                    pin["direction"] = found.group(1)
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if found and depth == pin_depth + 1:
                    pin["function"] = found.group(1)
                if re.match(r"clock\s*:\s*true", line) and depth == pin_depth + 1:
                    pin["clock"] = True
                found = re.match(r"clock_gate_(enable|test|out)_pin\s*:\s*\"?true", line)
                if found and depth == pin_depth + 1:
                    pin["role"] = found.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell.inputs.append(pin["name"])
            elif pin["direction"] in ("output", "inout"):
                cell.outputs[pin["name"]] = pin["function"]
            if pin["clock"]:
                cell.clocks.add(pin["name"])
            if pin["role"] in ("enable", "test"):
                cell.enables.append(pin["name"])
            elif pin["role"] == "out":
                cell.gate_output = pin["name"]
            pin = None
        if cell is not None and depth <= cell_depth:
            # The gate's statetable would make it a register. It is kept apart, so that its output is a leaf named
            # by its instance and its enable pins are compared as a register's data pins are.
            if cell.gate:
                cell.sequential = False
            cell = None


def compile_function(text):
    if text is None:
        return None
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return lambda v: constant
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['0']", "0").replace("v['1']", "MASK")
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


# VERILOG
# Flat or shallow structural netlists: declarations, instances with named pins, and no assignments.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position]

    def read_range():
        if peek() != "[":
            return None
        take()
        high = int(take())
        take()
        low = int(take())
        take()
        return (high, low)

    def read_expression():
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.extend(read_expression())
                token = take()
                if token == "}":
                    return parts
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = value[0]
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = unescape(token)
        if peek() == "[" and not token.startswith("\\"):
            take()
            index = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take()
                return [("net", "%s[%d]" % (name, bit)) for bit in
                        (range(index, low - 1, -1) if index >= low else range(index, low + 1))]
            take()
            return [("net", "%s[%d]" % (name, index))]
        return [("bus", name)]

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(unescape(take()))
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(unescape(token))
            take()
        take()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = read_range()
                while True:
                    name = unescape(take())
                    if token != "wire":
                        module.directions[name] = token
                    if width is not None:
                        module.widths[name] = width
                    if take() == ";":
                        break
                continue
            cell_type = unescape(token)
            instance = unescape(take())
            take()
            pins = {}
            while peek() != ")":
                if take() == ",":
                    continue
                pin = unescape(take())
                take()
                if peek() == ")":
                    pins[pin] = []
                else:
                    pins[pin] = read_expression()
                take()
            take()
            take()
            module.instances.append((cell_type, instance, pins))
    return modules


class Netlist:
    """A flat netlist: instances with one net per pin bit, and the top's ports."""

    def __init__(self):
        self.cell_of = {}
        self.pins = {}
        self.ports = {}

    def add(self, name, cell_type, pins):
        self.cell_of[name] = cell_type
        self.pins[name] = pins


def bus_bits(width):
    high, low = width
    return list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))


def flatten(modules, top, cells):
    netlist = Netlist()
    top_module = modules[top]
    for port in top_module.ports:
        width = top_module.widths.get(port)
        bits = [port] if width is None else ["%s[%d]" % (port, bit) for bit in bus_bits(width)]
        for bit in bits:
            netlist.ports[bit] = top_module.directions[port]

    def pin_bits(cell_type, pin):
        cell = cells.get(cell_type)
        if cell is not None and pin in cell.outputs or cell is not None and pin in cell.inputs:
            return [pin]
        buses = [name for name in (cell.inputs + list(cell.outputs)) if name.startswith(pin + "[")] if cell else []
        if buses:
            indices = sorted((int(name[len(pin) + 1:-1]) for name in buses), reverse=True)
            return ["%s[%d]" % (pin, index) for index in indices]
        return [pin]

    def expand(module, parts, prefix, aliases):
        nets = []
        for kind, value in parts:
            if kind == "const":
                nets.append("1'b%d" % value)
            elif kind == "bus":
                width = module.widths.get(value)
                if width is None:
                    nets.append(value)
                else:
                    nets.extend("%s[%d]" % (value, bit) for bit in bus_bits(width))
            else:
                nets.append(value)
        return [aliases.get(net, prefix + net) for net in nets]

    def walk(module, prefix, aliases):
        for cell_type, instance, pins in module.instances:
            name = prefix + instance
            if cell_type in modules:
                child = modules[cell_type]
                child_aliases = {}
                for pin, parts in pins.items():
                    nets = expand(module, parts, prefix, aliases)
                    width = child.widths.get(pin)
                    bits = [pin] if width is None else ["%s[%d]" % (pin, bit) for bit in bus_bits(width)]
                    for bit, net in zip(bits, nets):
                        child_aliases[bit] = net
                walk(child, name + "/", child_aliases)
                continue
            connections = {}
            for pin, parts in pins.items():
                nets = expand(module, parts, prefix, aliases)
                bits = pin_bits(cell_type, pin)
                if len(bits) != len(nets):
                    raise SystemExit("ECO: pin %s of %s (%s) has %d bits and %d nets" %
                                     (pin, name, cell_type, len(bits), len(nets)))
                connections.update(zip(bits, nets))
            netlist.add(name, cell_type, connections)

    walk(top_module, "", {})
    return netlist


# SIGNATURES
# Every net gets a word of WIDTH random patterns, computed from the state bits and inputs that it depends on. Each
# such leaf draws its patterns from its own name, so equal names in the two netlists carry equal patterns. Blocks of
# the word are drawn at biased probabilities, so that rare terms such as wide AND gates also differ.
def leaf_pattern(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    for round_number in range(4):
        stream = b""
        counter = 0
        while len(stream) < WIDTH // 8:
            stream += hashlib.sha256(seed + bytes([round_number, counter & 255, counter >> 8])).digest()
            counter += 1
        words.append(int.from_bytes(stream[:WIDTH // 8], "little"))
    first, second, third, fourth = words
    mixes = [first, first & second, first | second, first & second & third & fourth, first | second | third | fourth]
    value = 0
    shift = seed[0]
    for block in range(WIDTH // 64):
        mix = mixes[(block + shift) % len(mixes)]
        value |= mix & (((1 << 64) - 1) << (64 * block))
    return value


def register_key(instance):
    return instance.split("$")[0]


def endpoint_pins(cell):
    if cell.gate:
        return sorted(cell.clocks) + cell.enables
    return cell.inputs


class Analysis:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in netlist.pins.items():
            cell = cells[netlist.cell_of[instance]]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance, pin))
        self.values = {}

    def leaf_key(self, instance, pin):
        cell = self.cells[self.netlist.cell_of[instance]]
        if cell.sequential:
            return "reg:%s/%s" % (register_key(instance), pin)
        if cell.gate:
            return "gate:%s/%s" % (instance, pin)
        return "box:%s/%s" % (instance, pin)

    def is_combinational(self, instance):
        cell = self.cells[self.netlist.cell_of[instance]]
        return not cell.sequential and not cell.gate and not cell.box and bool(cell.outputs) \
            and all(function is not None for function in cell.outputs.values())

    def clock_gate_of(self, net):
        """The clock gate whose output reaches this net through buffers and inverters, or None for the root."""
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None
            instance, pin = source
            cell = self.cells[self.netlist.cell_of[instance]]
            if cell.gate and pin == cell.gate_output:
                return instance
            if not self.is_combinational(instance) or len(cell.outputs) != 1:
                return None
            inputs = [name for name in cell.inputs if name in self.netlist.pins[instance]]
            function = re.sub(r"[\s()]", "", cell.outputs[pin])
            if len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0]):
                return None
            net = self.netlist.pins[instance][inputs[0]]
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                if current in self.netlist.ports:
                    self.values[current] = leaf_pattern("port:" + current)
                else:
                    self.values[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if not self.is_combinational(instance):
                self.values[current] = leaf_pattern(self.leaf_key(instance, pin))
                stack.pop()
                continue
            pins = self.netlist.pins[instance]
            cell = self.cells[self.netlist.cell_of[instance]]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if name in pins else 0 for name in cell.inputs}
            self.values[current] = cell.functions[pin](inputs)
            stack.pop()
        return self.values[net]



# PROOF
# Equal patterns only propose a match: a function that is true for few inputs (a wide address decode) looks constant
# to random patterns. Every match is proved with an SMT solver before it is used, and a changed pin is told apart
# from an unchanged one the same way. Leaves are shared by name, so both netlists read the same state and inputs.
def smt_expression(text, operand):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            value = alternative()
            take()
            return value
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operand(token)

    def product():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        value = terms[0]
        for term in terms[1:]:
            value = "(xor %s %s)" % (value, term)
        return value

    def alternative():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return alternative()


class Prover:
    def __init__(self, cells, analyses):
        self.cells = cells
        self.analyses = analyses
        self.defined = set()
        self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True,
                                       bufsize=1)
        self.send("(set-option :print-success false)")
        self.checks = 0

    def send(self, text):
        self.solver.stdin.write(text + "\n")

    def symbol(self, side, net):
        analysis = self.analyses[side]
        if net.startswith("1'b"):
            return "true" if net.endswith("1") else "false"
        source = analysis.driver.get(net)
        if source is None:
            key = "port:" + net if net in analysis.netlist.ports else "undriven:" + side + ":" + net
        elif not analysis.is_combinational(source[0]):
            key = analysis.leaf_key(*source)
        else:
            return "|%s:%s|" % (side, net)
        name = "|leaf:%s|" % key
        if name not in self.defined:
            self.defined.add(name)
            self.send("(declare-const %s Bool)" % name)
        return name

    def define(self, side, net):
        analysis = self.analyses[side]
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(side, current)
            if not name.startswith("|%s:" % side) or name in self.defined:
                stack.pop()
                continue
            instance, pin = analysis.driver[current]
            pins = analysis.netlist.pins[instance]
            cell = self.cells[analysis.netlist.cell_of[instance]]
            waiting = [pins[input_pin] for input_pin in cell.inputs if input_pin in pins and
                       self.symbol(side, pins[input_pin]).startswith("|%s:" % side) and
                       self.symbol(side, pins[input_pin]) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            expression = smt_expression(cell.outputs[pin],
                                        lambda input_pin: self.symbol(side, pins[input_pin]) if input_pin in pins
                                        else "false")
            self.send("(define-fun %s () Bool %s)" % (name, expression))
            self.defined.add(name)
            stack.pop()
        return self.symbol(side, net)

    def equal(self, old_net, new_net):
        left = self.define("old", old_net)
        right = self.define("new", new_net)
        self.checks += 1
        self.send("(push)")
        self.send("(assert (not (= %s %s)))" % (left, right))
        self.send("(check-sat)")
        answer = self.solver.stdout.readline().strip()
        self.send("(pop)")
        if answer not in ("sat", "unsat"):
            raise SystemExit("ECO: the solver gave '%s' for %s against %s" % (answer, old_net, new_net))
        return answer == "unsat"


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.0's routed netlist")
    parser.add_argument("--new", required=True, help="the new synthesis")
    parser.add_argument("--top", default="rosefinch")
    parser.add_argument("--liberty", required=True, help="the standard cells")
    parser.add_argument("--blocks", nargs="+", required=True, help="pads, blocks and macros, taken as boxes")
    parser.add_argument("--output", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    read_liberty(arguments.liberty, cells, box=False)
    for path in arguments.blocks:
        read_liberty(path, cells, box=True)
    for cell in cells.values():
        cell.functions = {pin: compile_function(function) for pin, function in cell.outputs.items()}

    old = flatten(read_verilog(arguments.old), arguments.top, cells)
    new = flatten(read_verilog(arguments.new), arguments.top, cells)
    for netlist in (old, new):
        # Physical cells without a Liberty view (pad fillers, corners) connect nothing and are left out.
        for instance in [name for name, cell in netlist.cell_of.items() if cell not in cells and not netlist.pins[name]]:
            del netlist.cell_of[instance]
            del netlist.pins[instance]
        unknown = sorted({cell for cell in netlist.cell_of.values() if cell not in cells})
        if unknown:
            raise SystemExit("ECO: cells without a Liberty view: %s" % " ".join(unknown))
    old_analysis = Analysis(old, cells)
    new_analysis = Analysis(new, cells)
    prover = Prover(cells, {"old": old_analysis, "new": new_analysis})

    # Registers pair by name, clock gates and other cells by instance name.
    old_by_key = {}
    for instance in old.pins:
        if cells[old.cell_of[instance]].sequential:
            old_by_key[register_key(instance)] = instance
        elif not old_analysis.is_combinational(instance):
            old_by_key[instance] = instance

    # Every driven net of the routed netlist by its patterns; the first found is the one its driver holds longest.
    old_nets = defaultdict(list)
    for net in old_analysis.driver:
        old_nets[old_analysis.value(net)].append(net)

    new_cells = []
    new_nets = []
    connections = []
    resolved = {}
    counter = [0]

    def resolve(net):
        if net in resolved:
            return resolved[net]
        pattern = new_analysis.value(net)
        proved = [old_net for old_net in old_nets.get(pattern, []) if prover.equal(old_net, net)]
        if proved:
            resolved[net] = ("old", proved)
            return resolved[net]
        source = new_analysis.driver.get(net)
        if source is None:
            raise SystemExit("ECO: net %s of the new synthesis has no driver and no match" % net)
        instance, pin = source
        if not new_analysis.is_combinational(instance):
            key = register_key(instance) if cells[new.cell_of[instance]].sequential else instance
            if key in old_by_key:
                raise SystemExit("ECO: %s/%s matches no net of the routed netlist" % (instance, pin))
            created = add_cell(instance, keep_name=True)
        else:
            created = add_cell(instance, keep_name=False)
        resolved[net] = ("new", created + "/" + pin)
        return resolved[net]

    created_names = {}

    # A clock pin behind a clock gate names that gate as its target: the routed netlist's instance of the same name,
    # or the gate that this ECO adds.
    def clock_target(cell, pin, net):
        if pin not in cell.clocks:
            return None
        gate = new_analysis.clock_gate_of(net)
        if gate is None:
            return None
        if gate in old.cell_of:
            if not cells[old.cell_of[gate]].gate:
                raise SystemExit("ECO: clock gate %s is a %s in the routed netlist" % (gate, old.cell_of[gate]))
        elif created_names.get(gate) != gate:
            raise SystemExit("ECO: clock gate %s is neither in the routed netlist nor added" % gate)
        return gate

    def add_cell(instance, keep_name):
        if instance in created_names:
            return created_names[instance]
        if keep_name:
            name = instance
        else:
            counter[0] += 1
            name = "eco_%d" % counter[0]
        created_names[instance] = name
        cell_type = new.cell_of[instance]
        new_cells.append((name, cell_type))
        cell = cells[cell_type]
        for pin, net in new.pins[instance].items():
            if pin in cell.outputs:
                new_nets.append((name + "/" + pin, net))
        for pin in cell.inputs:
            net = new.pins[instance].get(pin)
            if net is None:
                continue
            connections.append((name, pin, resolve(net), pin in cell.clocks, clock_target(cell, pin, net)))
        return name

    # Endpoints: every input pin of a register, pad, block or macro, and the clock and enable pins of a clock gate
    changed = []
    compared = 0
    for instance, pins in sorted(new.pins.items()):
        cell = cells[new.cell_of[instance]]
        if new_analysis.is_combinational(instance):
            continue
        key = register_key(instance) if cell.sequential else instance
        old_instance = old_by_key.get(key)
        if old_instance is None:
            add_cell(instance, keep_name=True)
            continue
        for pin in endpoint_pins(cell):
            net = pins.get(pin)
            if net is None:
                continue
            old_net = old.pins[old_instance].get(pin)
            compared += 1
            if old_net is not None and old_analysis.value(old_net) == new_analysis.value(net) \
                    and prover.equal(old_net, net):
                continue
            changed.append((old_instance, pin))
            connections.append((old_instance, pin, resolve(net), pin in cell.clocks, clock_target(cell, pin, net)))

    # Old registers that the new synthesis lacks would leave their loads without a driver.
    new_keys = {register_key(instance) if cells[new.cell_of[instance]].sequential else instance
                for instance in new.pins if not new_analysis.is_combinational(instance)}
    lost = sorted(key for key in old_by_key if key not in new_keys and not key.startswith("replica_diode")
                  and cells[old.cell_of[old_by_key[key]]].outputs)
    if lost:
        raise SystemExit("ECO: registers or blocks of the routed netlist missing from the new synthesis: %s"
                         % " ".join(lost[:20]))

    # Loads that stay where they are, diodes aside
    moved = {(instance, pin) for instance, pin, _, _, _ in connections}

    def sweep(reused):
        """Combinational cells of the routed netlist that drive nothing once the changed pins are moved."""
        kept_loads = defaultdict(int)
        old_loads = defaultdict(int)
        for net, loads in old_analysis.loads.items():
            for instance, pin in loads:
                if old.cell_of[instance] == "sg13g2_antennanp":
                    continue
                old_loads[net] += 1
                if (instance, pin) not in moved:
                    kept_loads[net] += 1
        removed = set()
        front = [net for net in old_analysis.driver if old_loads[net] > 0 and kept_loads[net] == 0
                 and net not in reused and net not in old.ports]
        while front:
            net = front.pop()
            instance, _ = old_analysis.driver[net]
            if instance in removed or not old_analysis.is_combinational(instance):
                continue
            cell = cells[old.cell_of[instance]]
            outputs = [old.pins[instance][pin] for pin in cell.outputs if pin in old.pins[instance]]
            if any(kept_loads[output] > 0 or output in reused or output in old.ports for output in outputs):
                continue
            removed.add(instance)
            for pin in cell.inputs:
                input_net = old.pins[instance].get(pin)
                if input_net is None:
                    continue
                kept_loads[input_net] -= 1
                if kept_loads[input_net] == 0 and input_net in old_analysis.driver and input_net not in reused:
                    front.append(input_net)
        return removed

    # A data pin takes one existing net, one that lives on without it where there is such a net. A clock pin keeps
    # every candidate, and the layout stage hangs it on the nearest leaf of the tree, or of its gate's own subtree.
    dead = {net for instance in sweep(set()) for net in old.pins[instance].values()
            if old_analysis.driver.get(net, ("",))[0] == instance}
    final_connections = []
    reused = set()
    for instance, pin, target, is_clock, gate in connections:
        if target[0] == "old" and not is_clock:
            alive = [net for net in target[1] if net not in dead]
            target = ("old", (alive or target[1])[:1])
        if target[0] == "old":
            reused.update(target[1])
        final_connections.append((instance, pin, target, is_clock, gate))
    connections = final_connections
    removed = sweep(reused)
    removed_nets = {old.pins[instance][pin] for instance in removed
                    for pin in cells[old.cell_of[instance]].outputs if pin in old.pins[instance]}
    diodes = sorted(instance for instance in old.pins if old.cell_of[instance] == "sg13g2_antennanp" and
                    all(net in removed_nets for net in old.pins[instance].values()))

    # EDIT LIST
    def quote(text):
        return "{" + text + "}"

    with open(arguments.output, "w") as output:
        output.write("# Generated by flow/rosefinch/eco_netlist.py from %s and %s\n" %
                     (arguments.old, arguments.new))
        output.write("set eco_cells {\n")
        for name, cell_type in new_cells:
            output.write("  {%s %s}\n" % (quote(name), cell_type))
        output.write("}\nset eco_removed {\n")
        for name in sorted(removed) + diodes:
            output.write("  %s\n" % quote(name))
        output.write("}\nset eco_connections {\n")
        for instance, pin, target, is_clock, gate in connections:
            kind, value = target
            if kind == "old":
                value = "{%s}" % " ".join(quote(net) for net in value)
            else:
                value = quote(value)
            output.write("  {%s %s %s %s %d %s}\n" % (quote(instance), pin, kind, value, is_clock, quote(gate or "")))
        output.write("}\n")

    with open(arguments.report, "w") as report:
        report.write("cells added: %d\n" % len(new_cells))
        report.write("registers added: %d\n" % sum(1 for _, cell_type in new_cells if cells[cell_type].sequential))
        report.write("clock gates added: %d\n" % sum(1 for _, cell_type in new_cells if cells[cell_type].gate))
        report.write("cells removed: %d (and %d diodes)\n" % (len(removed), len(diodes)))
        report.write("endpoint pins compared: %d\n" % compared)
        report.write("equivalences proved or refuted by the solver: %d\n" % prover.checks)
        report.write("pins moved to new drivers: %d\n" % len(changed))
        report.write("clock gate enable pins moved: %d\n" % sum(1 for instance, pin in changed if pin in
                                                                  cells[old.cell_of[instance]].enables))
        report.write("clock pins hung behind a gate: %d\n" % sum(1 for connection in connections if connection[4]))
        for instance, pin in changed:
            report.write("  changed %s/%s\n" % (instance, pin))
        for instance, pin, _, _, gate in connections:
            if gate:
                report.write("  behind %s/%s %s\n" % (instance, pin, gate))
        for name, cell_type in new_cells:
            report.write("  added %s %s\n" % (name, cell_type))
        for name in sorted(removed) + diodes:
            report.write("  removed %s %s\n" % (name, old.cell_of[name]))
    print("ECO netlist: %d endpoint pins compared, %d cells added, %d removed, %d diodes removed, %d pins moved" %
          (compared, len(new_cells), len(removed), len(diodes), len(changed)))


if __name__ == "__main__":
    sys.exit(main())

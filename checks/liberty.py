import re

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
TIME_UNITS_NS = {"ps": 1e-3, "ns": 1.0, "us": 1e3}
LOAD_UNITS_PF = {"ff": 1e-3, "pf": 1.0}
CONSTRAINT_TYPES = ("setup", "hold", "recovery", "removal", "skew", "width", "period", "nochange", "non_seq")


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def statement(group):
        nonlocal position
        name = tokens[position]
        mark = tokens[position + 1]
        position += 2
        if mark == ":":
            values = []
            while tokens[position] not in (";", "}"):
                values.append(unquote(tokens[position]))
                position += 1
            if tokens[position] == ";":
                position += 1
            group.attributes[name] = " ".join(values)
            return
        if mark != "(":
            raise ValueError("%s: cannot read '%s %s'" % (path, name, mark))
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            child = Group(name, values)
            group.groups.append(child)
            while tokens[position] != "}":
                if tokens[position] == ";":
                    position += 1
                    continue
                statement(child)
            position += 1
        else:
            group.attributes.setdefault(name, values)
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ValueError("%s ends inside a group" % path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]
    except ValueError:
        raise ValueError("%s: cannot read the index %s" % (where, values))


class PadLibrary:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        unit = re.match(r"(\d+(?:\.\d+)?)\s*(ps|ns|us)$", self.library.attributes.get("time_unit", "1ns"))
        if not unit:
            raise ValueError("%s: cannot read time_unit %s" % (path, self.library.attributes.get("time_unit")))
        self.scale = float(unit.group(1)) * TIME_UNITS_NS[unit.group(2)]
        load_unit = self.library.attributes.get("capacitive_load_unit", ["1", "pf"])
        if len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS_PF:
            raise ValueError("%s: cannot read capacitive_load_unit %s" % (path, load_unit))
        self.load_scale = float(load_unit[0]) * LOAD_UNITS_PF[load_unit[1].lower()]
        self.templates = {}
        for template in self.library.children("lu_table_template"):
            self.templates[template.names[0]] = template
        self.cells = dict((cell.names[0], cell) for cell in self.library.children("cell"))

    def pins(self, cell):
        found = {}
        pending = [cell]
        while pending:
            group = pending.pop()
            for child in group.groups:
                if child.kind == "pin":
                    for name in child.names:
                        found[name] = child
                elif child.kind in ("bus", "bundle"):
                    pending.append(child)
        return found

    def arcs(self, cell_name, from_pin, to_pin=None):
        # Timing groups of every pin of the cell (or of to_pin alone) related to from_pin, leaving out checks
        found = []
        for name, pin in self.pins(self.cells[cell_name]).items():
            if to_pin is not None and name != to_pin:
                continue
            for timing in pin.children("timing"):
                if from_pin not in timing.attributes.get("related_pin", "").split():
                    continue
                if any(word in timing.attributes.get("timing_type", "") for word in CONSTRAINT_TYPES):
                    continue
                found.append((name, timing))
        return found

    def transition_range(self, cell_name, from_pin, edge):
        # The input-transition index of every table that a transition of this edge at from_pin looks up
        low, high, tables, outputs = None, None, 0, set()
        for output, timing in self.arcs(cell_name, from_pin):
            sense = timing.attributes.get("timing_sense", "non_unate")
            if sense == "positive_unate":
                output_edges = {edge}
            elif sense == "negative_unate":
                output_edges = {"fall" if edge == "rise" else "rise"}
            else:
                output_edges = {"rise", "fall"}
            for table in timing.groups:
                table_edge = "rise" if "rise" in table.kind else "fall" if "fall" in table.kind else None
                if table_edge not in output_edges:
                    continue
                where = "%s %s %s -> %s %s" % (self.path, cell_name, from_pin, output, table.kind)
                template = self.templates.get(table.names[0]) if table.names else None
                if table.names and table.names[0] == "scalar":
                    continue
                if template is None:
                    raise ValueError("%s: no template %s" % (where, table.names))
                axis = None
                for number in (1, 2, 3):
                    if template.attributes.get("variable_%d" % number) == "input_net_transition":
                        axis = number
                if axis is None:
                    continue
                index = table.attributes.get("index_%d" % axis) or template.attributes.get("index_%d" % axis)
                if not index:
                    raise ValueError("%s: no index_%d" % (where, axis))
                values = [value * self.scale for value in numbers(index, where)]
                low = min(values) if low is None else max(low, min(values))
                high = max(values) if high is None else min(high, max(values))
                tables += 1
                outputs.add(output)
        return low, high, tables, sorted(outputs)

    def load_range(self, cell_name, pin_name):
        # The largest load in pF that every delay and transition table of the pin's own arcs reaches
        high, tables = None, 0
        for _, timing in self.arcs_to(cell_name, pin_name):
            for table in timing.groups:
                where = "%s %s %s %s" % (self.path, cell_name, pin_name, table.kind)
                if not table.names or table.names[0] == "scalar":
                    continue
                template = self.templates.get(table.names[0])
                if template is None:
                    raise ValueError("%s: no template %s" % (where, table.names))
                axis = None
                for number in (1, 2, 3):
                    if template.attributes.get("variable_%d" % number) == "total_output_net_capacitance":
                        axis = number
                if axis is None:
                    continue
                index = table.attributes.get("index_%d" % axis) or template.attributes.get("index_%d" % axis)
                if not index:
                    raise ValueError("%s: no index_%d" % (where, axis))
                largest = max(numbers(index, where)) * self.load_scale
                high = largest if high is None else min(high, largest)
                tables += 1
        return high, tables

    def arcs_to(self, cell_name, pin_name):
        # Timing groups that end at the pin, leaving out checks
        pin = self.pins(self.cells[cell_name]).get(pin_name)
        if pin is None:
            return []
        return [(pin_name, timing) for timing in pin.children("timing")
                if not any(word in timing.attributes.get("timing_type", "") for word in CONSTRAINT_TYPES)]

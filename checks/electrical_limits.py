import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

from liberty import PadLibrary

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--layout", required=True,
                    help="DEF of the netlist, which the parasitics' sign-off run must have read")
parser.add_argument("--config", required=True, help="sign-off configuration that lists the pad pins facing the board")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--work", required=True, help="folder for the timer's logs and reports")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--shown", type=int, default=5, help="pins printed for each kind, mode and corner")
parser.add_argument("--corner", nargs="+", action="append", required=True,
                    metavar=("NAME PAD_LIBERTY SPEF", "LIBERTY"),
                    help="corner name, the pad Liberty, the parasitics and the other Liberty files")

KINDS = ("capacitance", "slew", "fanout")
UNITS = {"capacitance": " pF", "slew": " ns", "fanout": ""}
faults = 0


def fault(text):
    global faults
    print("FAIL " + text)
    faults += 1


def verdict():
    if faults:
        print("ELECTRICAL LIMITS FAIL: %d faults" % faults)
        sys.exit(1)
    print("ELECTRICAL LIMITS PASS")
    sys.exit(0)


# REPORTS
class Unread(Exception):
    pass


def read_report(path, kind):
    # Rows of the timer's report of one kind: pin, limit, value, slack and whether it is violated
    title = "max " + kind
    rows = []
    titled = False
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if not line.strip() or set(line.strip()) == {"-"}:
                continue
            if line == title:
                titled = True
                continue
            fields = line.split()
            if fields[0] == "Pin" and len(fields) == 4:
                continue
            match = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$", line)
            if not match or not titled:
                raise Unread("%s: an unread line: %s" % (path, line))
            rows.append((match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4)),
                         match.group(5) == "VIOLATED"))
    return titled, rows


def figure(kind, value):
    return ("%d" % value if kind == "fanout" else "%.4f" % value) + UNITS[kind]


# INPUTS
try:
    arguments = parser.parse_args()
except SystemExit:
    fault("missing input: the arguments could not be read")
    verdict()
corners = []
for entry in arguments.corner:
    if len(entry) < 4:
        fault("corner %s: a name, the pad Liberty, the parasitics and at least one other Liberty are needed" % entry)
        continue
    corners.append(entry)
for path in [arguments.netlist, arguments.sdc, arguments.layout, arguments.config] + [
        path for entry in corners for path in entry[1:]]:
    if not os.path.isfile(path):
        fault("missing input: %s" % path)
if faults:
    verdict()

# The sign-off configuration's [[timing.macro_pin]] entries name the pad pins that face the board. Sign-off holds
# their load to the range of their delay tables, in place of their Liberty limit, and does not judge their slew.
try:
    with open(arguments.config, "rb") as source:
        configuration = tomllib.load(source)
except (OSError, tomllib.TOMLDecodeError) as error:
    fault("missing input: %s could not be read: %s" % (arguments.config, error))
    verdict()
listed = set()
for entry in configuration.get("timing", {}).get("macro_pin", []):
    names = entry.get("name", [])
    listed.update([names] if isinstance(names, str) else names)

# The parasitics must come from a run on this layout: its report records the hash of each file that it read.
with open(arguments.layout, "rb") as source:
    layout_hash = hashlib.sha256(source.read()).hexdigest()
for run_folder in sorted(set(os.path.dirname(os.path.dirname(os.path.abspath(entry[2]))) for entry in corners)):
    try:
        with open(os.path.join(run_folder, "report.json")) as source:
            run_inputs = json.load(source).get("inputs", {})
    except (OSError, ValueError) as error:
        fault("missing input: cannot tell which layout %s read: %s" % (run_folder, error))
        continue
    if layout_hash not in run_inputs.values():
        fault("%s read another layout than %s: its parasitics are stale" % (run_folder, arguments.layout))
if faults:
    verdict()
os.makedirs(arguments.work, exist_ok=True)

# The layout's special nets, which the extraction leaves out
special_nets = []
with open(arguments.layout) as source:
    inside = False
    for line in source:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            special_nets.append(line.split()[1].replace("\\", ""))
if not special_nets:
    fault("%s has no special nets" % arguments.layout)
    verdict()
special_path = os.path.join(arguments.work, "special_nets.txt")
with open(special_path, "w") as target:
    target.write("\n".join(special_nets) + "\n")
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "electrical_limits.tcl")
print("pins over their slew, capacitance and fanout limits in %s, modes %s, from %s, %s and %s" % (
    arguments.top, " ".join(arguments.modes), arguments.netlist, arguments.sdc, arguments.config))

for name, pad_liberty, spef, *liberty_files in corners:
    try:
        pads = PadLibrary(pad_liberty)
    except (OSError, ValueError) as error:
        fault("%s: the pad Liberty could not be read: %s" % (name, error))
        continue
    for mode in arguments.modes:
        where = "%s %s" % (mode, name)

        # TIMER
        log = os.path.join(arguments.work, "%s_%s.log" % (mode, name))
        outputs = [os.path.join(arguments.work, "%s_%s_%s.rpt" % (mode, name, kind)) for kind in KINDS]
        outputs += [os.path.join(arguments.work, "%s_%s_%s_worst.rpt" % (mode, name, kind)) for kind in KINDS]
        outputs.append(os.path.join(arguments.work, "%s_%s_ports.tsv" % (mode, name)))
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
        environment = dict(os.environ, LIMITS_TOP=arguments.top, LIMITS_NETLIST=arguments.netlist,
                           LIMITS_SDC=arguments.sdc, LIMITS_MODE=mode, LIMITS_CORNER=name,
                           LIMITS_LIBERTY=" ".join([pad_liberty] + liberty_files), LIMITS_SPEF=spef,
                           LIMITS_WORK=arguments.work, LIMITS_SPECIAL_NETS=special_path)
        try:
            run = subprocess.run([arguments.sta, "-no_init", "-threads", str(arguments.threads), "-exit", script],
                                 env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fault("%s: the timer could not be started: %s" % (where, error))
            continue
        with open(log, "w") as target:
            target.write(run.stdout)
        for line in run.stdout.splitlines():
            if line.startswith("FAIL ") or line.startswith("Error"):
                print(line)
        missing = [path for path in outputs if not os.path.isfile(path)]
        if run.returncode != 0 or missing:
            fault("%s: the timer failed with status %d, log %s" % (where, run.returncode, log))
            continue

        # PORTS
        with open(outputs[-1], newline="") as table:
            port_rows = list(csv.DictReader(table, delimiter="\t"))
        board_ports = set(row["port"] for row in port_rows
                          if row["direction"] == "bidirect" and row["driver_cell"] != "-")
        if not board_ports:
            fault("%s: no bidirectional port has a driving cell from the board" % where)
            continue
        pad_pins = dict((row["pin"], (row["cell"], row["cell_pin"])) for row in port_rows
                        if row["cell"] in pads.cells)

        # PINS
        table_path = os.path.join(arguments.work, "%s_%s.tsv" % (mode, name))
        with open(table_path, "w") as table:
            table.write("kind\tpin\tlimit\tvalue\tclass\n")
            for kind, report, worst_report in zip(KINDS, outputs[:3], outputs[3:6]):
                try:
                    titled, rows = read_report(report, kind)
                    worst_titled, worst_rows = read_report(worst_report, kind)
                except (OSError, Unread) as error:
                    fault("%s: %s" % (where, error))
                    continue
                over = [row for row in rows if row[4]]
                if len(over) != len(rows):
                    fault("%s: the %s report of violators lists %d pins that meet their limit" % (
                        where, kind, len(rows) - len(over)))
                if not worst_titled or not worst_rows:
                    fault("%s: the worst %s pins are missing from %s" % (where, kind, worst_report))
                    continue
                over_pins = set(row[0] for row in over)
                ranked_over = [row[0] for row in worst_rows if row[4]]
                if set(ranked_over) - over_pins or len(ranked_over) != min(len(over), len(worst_rows)):
                    fault("%s: the worst %s pins in %s disagree with the %d pins listed over their limit" % (
                        where, kind, worst_report, len(over)))
                    continue

                board, within, unjudged, beyond, failing = [], [], [], [], []
                for pin, limit, value, slack, _ in over:
                    if kind in ("capacitance", "slew") and pin in board_ports:
                        board.append(pin)
                        table.write("%s\t%s\t%g\t%g\tboard driver\n" % (kind, pin, limit, value))
                    elif pin in listed and pin in pad_pins and kind == "slew":
                        unjudged.append(pin)
                        table.write("%s\t%s\t%g\t%g\tpad facing the board, slew not judged\n" % (
                            kind, pin, limit, value))
                    elif pin in listed and pin in pad_pins and kind == "capacitance":
                        cell, cell_pin = pad_pins[pin]
                        try:
                            reach, tables = pads.load_range(cell, cell_pin)
                        except ValueError as error:
                            fault("%s: %s" % (where, error))
                            continue
                        if tables == 0:
                            fault("%s: %s of %s has no load table in %s" % (where, cell_pin, cell, pad_liberty))
                            continue
                        if value <= reach:
                            within.append(pin)
                            table.write("%s\t%s\t%g\t%g\tpad facing the board, within its tables\n" % (
                                kind, pin, reach, value))
                        else:
                            beyond.append(pin)
                            failing.append((pin, reach, value, "beyond its tables, which end at"))
                            table.write("%s\t%s\t%g\t%g\tpad facing the board, beyond its tables\n" % (
                                kind, pin, reach, value))
                    else:
                        failing.append((pin, limit, value, "over its limit of"))
                        table.write("%s\t%s\t%g\t%g\tother\n" % (kind, pin, limit, value))

                # FIGURES
                parts = ["%d at the board's driver" % len(board)]
                if kind == "capacitance":
                    parts.append("%d pads within their tables" % len(within))
                    parts.append("%d pads beyond their tables" % len(beyond))
                if kind == "slew":
                    parts.append("%d pads facing the board, not judged" % len(unjudged))
                parts.append("%d other pins" % (len(failing) - len(beyond)))
                # Worst first, by the value over the limit
                failing.sort(key=lambda entry: (-(entry[2] / entry[1]) if entry[1] > 0 else -float("inf"), entry[0]))

                # The worst pin apart from the board's driver and the pads facing the board, over its limit or not
                excused = (board_ports if kind in ("capacitance", "slew") else set()) | (listed & set(pad_pins))
                rest = [row for row in worst_rows if row[0] not in excused]
                if rest:
                    pin, limit, value, _, _ = rest[0]
                    worst = "worst other pin %s %s against %s" % (pin, figure(kind, value), figure(kind, limit))
                else:
                    worst = "no other pin among the worst %d" % len(worst_rows)
                print("%s %s: %d pins over: %s; %s" % (where, kind, len(over), ", ".join(parts), worst))
                for pin, limit, value, text in failing[:arguments.shown]:
                    fault("%s %s: %s %s, %s %s" % (kind, where, pin, figure(kind, value), text, figure(kind, limit)))
                if len(failing) > arguments.shown:
                    fault("%s %s: %d more pins, listed in %s" % (kind, where, len(failing) - arguments.shown,
                                                                  table_path))

verdict()

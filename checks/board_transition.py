import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys

from liberty import PadLibrary

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--layout", help="DEF of the netlist, which the parasitics' sign-off run must have read")
parser.add_argument("--mode", default="func")
parser.add_argument("--work", required=True, help="folder for the timer's logs and pin tables")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--corner", nargs="+", action="append", required=True,
                    metavar=("NAME PAD_LIBERTY SPEF", "LIBERTY"),
                    help="corner name, the pad Liberty, the parasitics (or none) and the other Liberty files")

faults = 0


def fault(text):
    global faults
    print("FAIL " + text)
    faults += 1


def verdict():
    if faults:
        print("BOARD TRANSITION FAIL: %d faults" % faults)
        sys.exit(1)
    print("BOARD TRANSITION PASS")
    sys.exit(0)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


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
for path in [arguments.netlist, arguments.sdc] + [path for entry in corners for path in entry[1:] if path != "none"]:
    if not os.path.isfile(path):
        fault("missing input: %s" % path)
if arguments.layout and not os.path.isfile(arguments.layout):
    fault("missing input: %s" % arguments.layout)
if faults:
    verdict()

# The parasitics must come from a run on this layout: its report records the hash of each file that it read.
if arguments.layout:
    with open(arguments.layout, "rb") as source:
        layout_hash = hashlib.sha256(source.read()).hexdigest()
    for run_folder in sorted(set(os.path.dirname(os.path.dirname(os.path.abspath(entry[2])))
                                 for entry in corners if entry[2] != "none")):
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
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "board_transition.tcl")
print("board drivers of %s in mode %s, from %s and %s" % (arguments.top, arguments.mode, arguments.netlist,
                                                          arguments.sdc))

for name, pad_liberty, spef, *others in corners:
    try:
        pads = PadLibrary(pad_liberty)
    except (OSError, ValueError) as error:
        fault("%s: the pad Liberty could not be read: %s" % (name, error))
        continue

    # TIMER
    report = os.path.join(arguments.work, name + ".tsv")
    log = os.path.join(arguments.work, name + ".log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, BOARD_TOP=arguments.top, BOARD_NETLIST=arguments.netlist, BOARD_SDC=arguments.sdc,
                       BOARD_MODE=arguments.mode, BOARD_CORNER=name, BOARD_LIBERTY=" ".join([pad_liberty] + others),
                       BOARD_SPEF=spef, BOARD_REPORT=report)
    try:
        run = subprocess.run([arguments.sta, "-no_init", "-threads", str(arguments.threads), "-exit", script],
                             env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fault("%s: the timer could not be started: %s" % (name, error))
        continue
    with open(log, "w") as target:
        target.write(run.stdout)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL ") or line.startswith("Error"):
            print(line)
    if run.returncode != 0 or not os.path.isfile(report):
        fault("%s: the timer failed with status %d, log %s" % (name, run.returncode, log))
        continue
    with open(report, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))

    # PINS
    ports = {}
    for row in rows:
        ports.setdefault(row["port"], []).append(row)
    if not ports:
        fault("%s: no bidirectional port in %s" % (name, report))
        continue
    ignored = set()
    results = {}
    for port, port_rows in sorted(ports.items()):
        driver = port_rows[0]
        driver_cell, driver_from, driver_to = driver["driver_cell"], driver["driver_from"], driver["driver_to"]
        if driver_cell == "-":
            fault("%s %s: the constraints give no driving cell" % (name, port))
            continue
        if driver_cell not in pads.cells:
            fault("%s %s: driving cell %s is not in %s" % (name, port, driver_cell, pad_liberty))
            continue
        if not pads.arcs(driver_cell, driver_from, driver_to):
            fault("%s %s: driving cell %s has no arc %s -> %s" % (name, port, driver_cell, driver_from, driver_to))
            continue
        pad_pins = []
        for row in port_rows:
            if row["cell"] == "-":
                continue
            if row["cell"] not in pads.cells:
                ignored.add(row["cell"])
                continue
            if row["cell_pin"] not in pads.pins(pads.cells[row["cell"]]):
                fault("%s %s: pin %s of %s is not in %s" % (name, port, row["cell_pin"], row["cell"], pad_liberty))
                continue
            pad_pins.append(row)
        if not pad_pins:
            fault("%s %s: no pad cell of %s on the pin's net" % (name, port, pad_liberty))
            continue
        judged = []
        for row in pad_pins:
            # The pad cell's own input arcs bound the transition, and so do those of the 16 mA pad that the driving
            # cell stands for, where it has any.
            bounded = [(row["cell"], row["cell_pin"])]
            if pads.arcs(driver_cell, driver_to) and (driver_cell, driver_to) not in bounded:
                bounded.append((driver_cell, driver_to))
            for edge in ("rise", "fall"):
                slews = [number(row["port_%s_max" % edge]), number(row["pin_%s_max" % edge]),
                         number(row["port_%s_min" % edge]), number(row["pin_%s_min" % edge])]
                if None in slews:
                    fault("%s %s: no %s transition at %s in %s" % (name, port, edge, row["pin"], report))
                    continue
                largest = max(slews[:2])
                smallest = min(slews[2:])
                low, high, tables, arcs = None, None, 0, []
                for cell, pin in bounded:
                    try:
                        cell_low, cell_high, cell_tables, outputs = pads.transition_range(cell, pin, edge)
                    except ValueError as error:
                        fault("%s %s: %s" % (name, port, error))
                        continue
                    if cell_tables == 0:
                        fault("%s %s: %s of %s has no input-transition table for a %s transition in %s" % (
                            name, port, pin, cell, edge, pad_liberty))
                        continue
                    low = cell_low if low is None else max(low, cell_low)
                    high = cell_high if high is None else min(high, cell_high)
                    tables += cell_tables
                    arcs.append("%s %s -> %s" % (cell, pin, ",".join(outputs)))
                if tables == 0:
                    continue
                judged.append((port, edge, largest, smallest, low, high, row["pin"], "; ".join(arcs)))
        if judged:
            results[port] = judged

    # FIGURES
    if not results:
        fault("%s: no bidirectional pin could be judged" % name)
        continue
    outside = 0
    for port, judged in sorted(results.items()):
        worst = max(judged, key=lambda entry: max(entry[2] - entry[5], entry[4] - entry[3]))
        port, edge, largest, smallest, low, high, pin, arcs = worst
        if largest > high or smallest < low:
            outside += 1
            fault("board transition %s %s: %s %.3f ns at %s, outside %.3f to %.3f ns of %s" % (
                name, port, edge, largest if largest > high else smallest, pin, low, high, arcs))
    entries = [entry for judged in results.values() for entry in judged]
    port, edge, largest, _, _, high, pin, arcs = max(entries, key=lambda entry: (entry[2] - entry[5], entry[0]))
    print("%s: %d bidirectional pins, %d outside, largest %s %s %.3f ns at %s against %.3f ns (%s)" % (
        name, len(results), outside, port, edge, largest, pin, high, arcs))
    port, edge, _, smallest, low, _, pin, arcs = min(entries, key=lambda entry: (entry[3] - entry[4], entry[0]))
    print("%s: smallest %s %s %.3f ns at %s against %.3f ns" % (name, port, edge, smallest, pin, low))
    if ignored:
        print("%s: cells on the pins' nets outside %s, which have no input arcs there: %s" % (
            name, os.path.basename(pad_liberty), ", ".join(sorted(ignored))))

verdict()

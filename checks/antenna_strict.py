"""Runs the kit's antenna deck with only diodes counted as protection, and reports the worst ratios."""

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit deck lets any gate with a diode area on its net pass Ant.b, so a driver that only a higher metal joins
# counts as protection. The stricter deck gives a gate a ratio of zero only where a diode of over 0.16 um2 sits on its
# net, and never sets the diode flag, so every gate is held to Ant.b (metal) and Ant.d (via).
SUBSTITUTIONS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

METAL_LIMIT = 200.0
VIA_LIMIT = 20.0
ALLOWED = 220.0


def write_deck(kit_deck, deck):
    text = open(kit_deck).read()
    for old, new in SUBSTITUTIONS:
        if old not in text:
            raise SystemExit("FAIL the kit deck has no text %s" % old)
        text = text.replace(old, new)
    deck_folder = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", "script_dir = '%s'" % deck_folder, text, flags=re.M)
    if count == 0:
        raise SystemExit("FAIL the kit deck sets no script_dir")
    open(deck, "w").write(text)


# The deck reports a gate only at or above its rule's ratio. It runs with the rules file's Ant.b and Ant.d at half
# their limits, so that the report shows how close the worst gates under the limit come.
def write_rules(kit_rules, rules):
    data = json.load(open(kit_rules))
    data["drc_rules"]["Ant_b"] = METAL_LIMIT / 2
    data["drc_rules"]["Ant_d"] = VIA_LIMIT / 2
    json.dump(data, open(rules, "w"), indent=1)


def read_report(path):
    root = ElementTree.parse(path).getroot()
    gates = {}
    for item in root.iter("item"):
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values")]
        shape = next((value for value in values if value.startswith("polygon") or value.startswith("box")), None)
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        if category.startswith("Ant.b_"):
            ratio = max(value for name, value in ratios.items() if name.startswith("sum_m1") or name == "m1_ratio")
            kind = "metal"
        elif category.startswith("Ant.d_"):
            ratio = max(value for name, value in ratios.items() if name.startswith("sum_v"))
            kind = "via"
        else:
            kind = "other"
            ratio = max(ratios.values()) if ratios else 0.0
        key = (kind, shape)
        if key not in gates or gates[key][0] < ratio:
            gates[key] = (ratio, category)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--allowed", type=float, default=ALLOWED, help="metal ratio that may stand")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    deck_folder = os.path.join(arguments.kit, "libs.tech", "klayout", "tech", "drc", "rule_decks")
    deck = os.path.abspath(os.path.join(arguments.work, "antenna_strict.drc"))
    rules = os.path.abspath(os.path.join(arguments.work, "antenna_rules.json"))
    report = os.path.abspath(os.path.join(arguments.work, "antenna.lyrdb"))
    write_deck(os.path.join(deck_folder, "antenna.drc"), deck)
    write_rules(os.path.join(deck_folder, "sg13g2_tech_default.json"), rules)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(arguments.gds), "-rd",
               "topcell=" + arguments.top, "-rd", "report=" + report, "-rd", "drc_json_default=" + rules]
    status = subprocess.call(command)
    if status != 0 or not os.path.exists(report):
        print("FAIL the antenna deck ended with status %d and report %s" % (status, report))
        return 1

    gates = read_report(report)
    failed = False
    for kind, limit in (("metal", METAL_LIMIT), ("via", VIA_LIMIT)):
        found = sorted(((ratio, shape, category) for (gate_kind, shape), (ratio, category) in gates.items()
                        if gate_kind == kind), reverse=True)
        over = [entry for entry in found if entry[0] >= limit]
        allowed = arguments.allowed if kind == "metal" else limit
        beyond = [entry for entry in found if entry[0] > allowed]
        worst = found[0] if found else None
        print("%s: %d gates at half the limit or more, %d at or over %.0f, worst %s" %
              (kind, len(found), len(over), limit, "%.1f (%s, %s)" % (worst[0], worst[2], worst[1]) if worst
               else "below %.0f" % (limit / 2)))
        for ratio, shape, category in found[:10]:
            print("  %s %.1f %s %s" % (kind, ratio, category, shape))
        if beyond:
            failed = True
            print("FAIL %d gates over %.0f on %s" % (len(beyond), allowed, kind))
    other = [key for key in gates if key[0] == "other"]
    if other:
        print("FAIL %d gates over the limits of rules other than Ant.b and Ant.d" % len(other))
        failed = True
    print("ANTENNA STRICT %s %s" % ("FAIL" if failed else "PASS", arguments.gds))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

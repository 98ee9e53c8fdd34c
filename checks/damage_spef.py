import argparse
import os
import re
import sys


def stop(text):
    print("damage_spef: " + text)
    sys.exit(2)


def named(token, names):
    instance, _, pin = token.partition(":")
    instance = names.get(instance, instance)
    return instance + (":" + pin if pin else "")


def remove_net(source, target, wanted):
    # ONE NET LEFT OUT
    # Without --net the first net inside the block goes that has one driver and at least one load, so that exactly
    # one cell's output is left without parasitics.
    with open(source) as spef:
        text = spef.read()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    for match in re.finditer(r"^\*D_NET (\S+) \S+\n(?:(?!\*END).*\n)*?\*END\n", text, re.M):
        net = names.get(match.group(1), match.group(1))
        if wanted is not None and net != wanted:
            continue
        drivers = []
        loads = []
        connections = re.findall(r"^\*(P|I) (\S+) ([IOB])", match.group(0), re.M)
        for kind, token, direction in connections:
            driving = direction == "B" or (direction == "I") == (kind == "P")
            (drivers if driving else loads).append(named(token, names))
        ports = [token for kind, token, direction in connections if kind == "P"]
        if wanted is None and (ports or len(drivers) != 1 or not loads):
            continue
        break
    else:
        stop("no net %s in %s" % (wanted if wanted else "inside the block with one driver and a load", source))
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as spef:
        spef.write(text[:match.start()] + text[match.end():])
    print("damaged SPEF %s: net %s (%s) removed, driver %s, %d loads" % (
        target, net, match.group(1), " ".join(drivers), len(loads)))


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["remove-net"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--net", help="net to remove, by its name in the SPEF")
arguments = parser.parse_args()

if arguments.kind == "remove-net":
    remove_net(arguments.source, arguments.target, arguments.net)

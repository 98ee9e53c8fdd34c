"""Writes the frozen table's list of removed cells into the ECO's sign-off configuration from the ECO netlist report."""

import re
import sys

report, configuration = sys.argv[1], sys.argv[2]
removed = [line.split()[1] for line in open(report) if line.startswith("  removed ")]
lines = ["except = ["]
row = "  "
for name in removed:
    entry = '"%s", ' % name
    if len(row) + len(entry) > 118:
        lines.append(row.rstrip())
        row = "  "
    row += entry
if row.strip():
    lines.append(row.rstrip())
lines.append("]")
text = open(configuration).read()
begin = "# BEGIN REMOVED CELLS\n"
end = "# END REMOVED CELLS\n"
if begin not in text or end not in text:
    raise SystemExit("frozen_except: no removed cells block in %s" % configuration)
head, rest = text.split(begin, 1)
_, tail = rest.split(end, 1)
open(configuration, "w").write(head + begin + "\n".join(lines) + "\n" + end + tail)
print("frozen_except: %d removed cells written to %s" % (len(removed), configuration))

"""Excerpt of a make signoff log for the run records.

Usage: python3 runs/excerpt.py LOG > runs/rNN/make-signoff.txt, run in the
checkout that made the log (then add the header by hand). Keeps the flow's lines from the routed-database stage on,
each sign-off section's status line with its failing items and notes, the
verdict, and the summary lines of the own checks. Leaves out tool messages in
brackets and the clock-layer check's VIOLATION lines, and cuts lines over 300
characters. Paths into the checkout and into the folder that its build link
points at are printed relative to the checkout.
"""
import os
import re
import sys

root = os.getcwd()
prefixes = [(os.path.realpath(os.path.join(root, "build")) + "/", "build/"), (root + "/", "")]
if os.path.realpath(root) != root:
    prefixes.append((os.path.realpath(root) + "/", ""))


def relative(line):
    for prefix, short in prefixes:
        line = line.replace(prefix, short)
    return line


lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("routed timing:"))
kept = r"^(routed|final|stream|slow|fast|==|signoff|PASS|FAIL|OPEN|N/A|SIGNOFF|SCAN|RESET|figures|\s+fail|\s+note|check_|count_cells|clock layers|expect failure|make|NOTE|Error|longlife|scan:|failed steps)"
for line in lines[start:]:
    if re.match(r"^\s*VIOLATION ", line) or line.startswith("["):
        continue
    if re.match(kept, line):
        line = relative(line)
        print(line if len(line) <= 300 else line[:297] + "...")

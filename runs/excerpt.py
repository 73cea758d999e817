"""Excerpt of a make signoff log for the run records.

Usage: python3 runs/excerpt.py LOG > runs/rNN/make-signoff.txt (then add the
header by hand). Keeps the flow's lines from the routed-database stage on,
each sign-off section's status line with its failing items and notes, the
verdict, and the summary lines of the own checks. Leaves out tool messages in
brackets and the clock-layer check's VIOLATION lines, and cuts lines over 300
characters.
"""
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("routed timing:"))
kept = r"^(routed|final|stream|slow|fast|==|signoff|PASS|FAIL|OPEN|N/A|SIGNOFF|SCAN|RESET|figures|\s+fail|\s+note|check_|count_cells|clock layers|expect failure|make|NOTE|Error|longlife|scan:|failed steps)"
for line in lines[start:]:
    if re.match(r"^\s*VIOLATION ", line) or line.startswith("["):
        continue
    if re.match(kept, line):
        print(line if len(line) <= 300 else line[:297] + "...")

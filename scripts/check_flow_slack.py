#!/usr/bin/env python3
# Flow slack and violation check

import re
import sys

final_log = sys.argv[1] if len(sys.argv) > 1 else "build/zone_optimizer/final.log"

# Read the final report lines of both modes at every corner
try:
    text = open(final_log).read()
except OSError as error:
    print(f"FAIL: flow slack, cannot read {final_log}: {error}")
    sys.exit(1)
corners = re.findall(r"^final: ((?:shift )?\w+) setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps",
                     text, re.M)
electrical = re.search(r"^final: (\d+) slew, (\d+) capacitance and (\d+) fanout violations", text, re.M)
if len(corners) != 6 or electrical is None:
    print(f"FAIL: flow slack, {final_log} lacks the corner or electrical lines ({len(corners)} corners read)")
    sys.exit(1)

# Hold every mode and corner to zero slack and no electrical violation
failures = 0
for corner, setup, tns, hold in corners:
    state = "ok  " if float(setup) >= 0 and float(hold) >= 0 else "FAIL"
    failures += state == "FAIL"
    print(f"check: {state} {corner}: setup WNS {setup} ps, TNS {tns} ps, hold WNS {hold} ps")
count = sum(int(value) for value in electrical.groups())
print(f"check: {'ok  ' if count == 0 else 'FAIL'} {count} slew, capacitance or fanout violations")
failures += count > 0
print("PASS: flow slack" if failures == 0 else f"FAIL: flow slack, {failures} failed")
sys.exit(1 if failures else 0)

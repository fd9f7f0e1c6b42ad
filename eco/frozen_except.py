#!/usr/bin/env python3
# Write the removed cells into the ECO's frozen exceptions
#
# Usage: eco/frozen_except.py CHANGES.json signoff/pseq-eco1.toml
# Rewrites the lines between the two marker comments of the configuration
# with the cells that eco/apply.py removed, one pattern for the four lanes'
# copies of each cell, in the names that sign-off prints.

import json
import re
import sys

BEGIN = "# Removed cells: written by eco/frozen_except.py from the ECO's changes.json"
END = "# End of the removed cells"

changes_path, config_path = sys.argv[1:3]
names = set()
for name, _ in json.load(open(changes_path))["removed"]:
    match = re.fullmatch(r"gen_lane\\\[\d\\\]\.u_lane/(_\d+_)", name)
    if not match:
        raise SystemExit(f"frozen_except: {name} is not a lane's synthesised gate")
    names.add(f"gen_lane[*].u_lane.{match.group(1)}")
lines = [BEGIN]
ordered = sorted(names, key=lambda text: int(text.split("._")[1].strip("_")))
for start in range(0, len(ordered), 4):
    lines.append("  " + ", ".join(f'"{name}"' for name in ordered[start:start + 4]) + ",")
lines.append(END)
text = open(config_path).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    raise SystemExit(f"frozen_except: no marker lines in {config_path}")
open(config_path, "w").write(pattern.sub(lambda _: "\n".join(lines), text))
print(f"frozen_except: {len(ordered)} patterns for {len(names) * 4} removed cells")

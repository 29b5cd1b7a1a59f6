#!/usr/bin/env python3
# Report with a high static drop

import json
import sys

# Copy a level's report.json with the drop on VDD raised to 3.2%, over the limit of both levels together
source, copy = sys.argv[1:3]
with open(source) as stream:
    report = json.load(stream)
items = [item for item in report.get("checks", {}).get("ir", {}).get("items", []) if item.get("name") == "drop/VDD"]
if not items:
    sys.exit(f"{source} has no drop on VDD to raise")
items[0]["text"] = "3.2 % (at most 2.4), raised for a test"
with open(copy, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"Wrote {copy} with the drop on VDD raised to 3.2%")

"""Small sign-off reports: one whose failed drc item stands on the pending list with a tool:
reason, a copy in which a second failed item has no pending row, and the same two as whole runs
(OPEN)."""

import copy
import json
import sys

folder = sys.argv[1]
listed = {
    "version": "case",
    "name": "dfr_top",
    "verdict": "PARTIAL",
    "release": False,
    "inputs": {},
    "checks": {
        "drc": {
            "status": "open",
            "items": [
                {"name": "deck", "status": "pass", "text": "ran the deck"},
                {"name": "rule/AFil.g2", "status": "fail", "text": "20 windows",
                 "pending": "tool: windows that the notch cuts"},
            ],
        },
    },
}
unlisted = copy.deepcopy(listed)
unlisted["checks"]["drc"]["items"].append({"name": "rule/M1.b", "status": "fail", "text": "1 spacing marker"})

json.dump(listed, open(f"{folder}/listed.json", "w"), indent=1)
json.dump(unlisted, open(f"{folder}/unlisted.json", "w"), indent=1)
for name, report in (("open_listed", listed), ("open_unlisted", unlisted)):
    whole = copy.deepcopy(report)
    whole["verdict"] = "OPEN"
    json.dump(whole, open(f"{folder}/{name}.json", "w"), indent=1)

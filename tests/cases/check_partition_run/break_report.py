"""A copy of the partition's sign-off report in which one lvs item failed: check_partition_run must
reject it.

Usage: break_report.py REPORT OUTPUT
"""

import json
import sys

report = json.load(open(sys.argv[1]))
items = report["checks"]["lvs"]["items"]
shorts = next(item for item in items if item["name"] == "shorts")
shorts["status"] = "fail"
shorts["text"] = "1 short (a case made by tests/cases/check_partition_run/break_report.py)"
report["checks"]["lvs"]["status"] = "fail"
json.dump(report, open(sys.argv[2], "w"), indent=1)

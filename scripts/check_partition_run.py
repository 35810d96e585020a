"""Stand-in for the top's acceptance of the partition as a clean macro.

Sign-off takes a macro of the project's own as clean only from an earlier run whose drc and lvs
both passed on the same GDS file. The partition's drc stays open on the kit's global TopMetal2
density alone, since the top owns that layer over the partition, so the top's lvs item
inside/dfr_carrier cannot pass. This check reads the partition's sign-off report and passes only
if that run judged the very GDS file that the top merges, its lvs passed with the partition
compared, and every drc item that did not pass is one of the allowed rules and stands on the
pending list.

Usage: check_partition_run.py REPORT GDS NAME ALLOWED_ITEM...
"""

import hashlib
import json
import sys


def main(report_path, gds_path, name, allowed):
    faults = []
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print(f"FAIL report: {report_path} can't be read: {error}")
        return 1
    try:
        digest = hashlib.sha256(open(gds_path, "rb").read()).hexdigest()
    except OSError as error:
        print(f"FAIL gds: {gds_path} can't be read: {error}")
        return 1

    if report.get("name") != name:
        faults.append(f"report: the run is of {report.get('name')!r}, not {name}")
    if report.get("release"):
        faults.append("report: the run is a release run, which records no pending rows")
    if not any(path.endswith(".gds") and value == digest for path, value in report.get("inputs", {}).items()):
        faults.append(f"gds: the run did not read {gds_path} as it is now (sha256 {digest[:16]})")
    checks = report.get("checks", {})
    for check in ("drc", "lvs"):
        if check not in checks:
            faults.append(f"{check}: the run has no {check} check")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    lvs = checks["lvs"]
    if lvs.get("status") != "pass":
        faults.append(f"lvs: status {lvs.get('status')}")
    compared = [item for item in lvs.get("items", []) if item.get("name") == f"top/{name}"]
    if not compared or compared[0].get("status") != "pass":
        faults.append(f"lvs: no passed item top/{name}")
    for item in lvs.get("items", []):
        if item.get("status") != "pass":
            faults.append(f"lvs: {item.get('name')} {item.get('status')}: {item.get('text', '')[:120]}")

    drc = checks["drc"]
    if drc.get("status") not in ("pass", "open"):
        faults.append(f"drc: status {drc.get('status')}")
    items = drc.get("items", [])
    if not any(item.get("name") == "deck" and item.get("status") == "pass" for item in items):
        faults.append("drc: the kit's deck did not pass")
    for item in items:
        if item.get("status") == "pass":
            continue
        if item.get("name") not in allowed:
            faults.append(f"drc: {item.get('name')} {item.get('status')}: {item.get('text', '')[:120]}")
        elif "pending" not in item:
            faults.append(f"drc: {item.get('name')} failed without a pending row")
    notes = " ".join(drc.get("notes", []))
    if "density was not checked" in notes:
        faults.append("drc: the run did not check density")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    misses = [item["name"] for item in items if item.get("status") != "pass"]
    print(f"check_partition_run: passed: {report_path} judged {gds_path} (sha256 {digest[:16]}), "
          f"lvs passed, drc open only on {', '.join(misses) or 'nothing'}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])))

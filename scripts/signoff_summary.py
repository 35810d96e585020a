"""Verdict of one sign-off run, and the items that it left open.

Usage: signoff_summary.py REPORT LABEL EXPECTED [GDS]

EXPECTED is PASS for a whole run that must be signed off, OPEN for a whole run that may also stop
short of it, or PARTIAL for a run of some checks. Each failure of an OPEN or PARTIAL run must stand
on the pending list with a 'tool:' reason. With GDS, the run must have read that file as it
is now (a run taken over from an earlier build).
"""

import hashlib
import json
import sys


def main(report_path, label, expected, gds_path=None):
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: {report_path} can't be read: {error}")
        return 1

    verdict = report.get("verdict")
    checks = report.get("checks")
    if not verdict or not isinstance(checks, dict) or not checks:
        print(f"FAIL {label}: {report_path} has no verdict or no checks")
        return 1
    print(f"{label}: SIGNOFF {verdict}, {len(checks)} checks run, version {report.get('version')}")

    faults = []
    if verdict != expected and not (expected == "OPEN" and verdict == "PASS"):
        faults.append(f"the verdict is {verdict}, not {expected}")

    # Same layout as the build
    if gds_path:
        try:
            digest = hashlib.sha256(open(gds_path, "rb").read()).hexdigest()
        except OSError as error:
            print(f"FAIL {label}: {gds_path} can't be read: {error}")
            return 1
        if not any(path.endswith(".gds") and value == digest for path, value in report.get("inputs", {}).items()):
            faults.append(f"the run did not read {gds_path} as it is now (sha256 {digest[:16]})")
        else:
            print(f"{label}: the run read {gds_path} (sha256 {digest[:16]})")

    # Items left open
    for name, check in checks.items():
        status = check.get("status")
        if status in ("pass", "n/a"):
            continue
        items = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if not items:
            faults.append(f"{name} is {status} with no failed item")
        for item in items:
            reason = item.get("pending", "")
            key = f"{name}:{item.get('name')}"
            if reason.startswith("tool:"):
                print(f"{label}: open {key} ({item.get('status')}), pending: {reason[:100]}")
            else:
                faults.append(f"{key} {item.get('status')}: {item.get('text', '')[:160]}")

    for fault in faults:
        print(f"FAIL {label}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))

#!/usr/bin/env python3
"""Prints the verdict of one equivalence run and its detail, tab between: equiv_verdict.py RUN_DIR EXIT."""
import json
import os
import sys

VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT", 2: "INCONCLUSIVE"}


def main():
    run_dir, status = sys.argv[1], int(sys.argv[2])
    path = os.path.join(run_dir, "report.json")
    if not os.path.exists(path):
        print(f"NO-REPORT\texit {status}, no {path}")
        sys.exit(1)
    report = json.load(open(path))
    verdict = report.get("verdict", "").replace("_", "-").replace(" ", "-")

    # The exit code and the report's verdict have to agree.
    if VERDICTS.get(status) != verdict:
        print(f"{verdict or 'NONE'}\texit {status} against the report's verdict; {report.get('why', '')}")
        sys.exit(1)

    if status == 0:
        wall = report.get("resources", {}).get("wall_s")
        print(f"{verdict}\t{report['comparison']['compare_points_compared']} points compared, "
              f"{wall:.0f} s in the checker")
    elif status == 1:
        differences = report["comparison"].get("differences") or []
        if not differences:
            print(f"{verdict}\tno difference listed in {path}")
            sys.exit(1)
        first = differences[0]
        trace = os.path.join(run_dir, "trace.vcd")
        where = f"trace {trace}" if os.path.exists(trace) else "no trace written"
        print(f"{verdict}\tfirst difference at {first.get('candidate')} after {first.get('frames')} frames, "
              f"{len(differences)} listed, {where}")
    else:
        # The report's own summary of the reasons is cut short, so each is printed in full.
        reasons = [f"{reason.get('code')}: {reason.get('detail')}" for reason in report.get("reasons") or []]
        notes = [note for note in report.get("diagnosis", {}).get("notes", []) if note.startswith("no trace")]
        print(f"{verdict}\t" + ("; ".join(reasons + notes) or report.get("why") or "no reason given"))


if __name__ == "__main__":
    main()

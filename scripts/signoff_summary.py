import json
import re
import sys
from collections import Counter
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: signoff_summary.py LOG_FOLDER KEY:TARGET...")
logs = Path(sys.argv[1])
checks = [entry.split(":")[0] for entry in sys.argv[2:]]
levels = ["rci_bank", "rci_top"]


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            keys[key] = reason.strip()
    return keys


# the verdict of a level, from its report and the last line of its log
def level_row(name):
    report_path = Path("build/signoff") / name / "report.json"
    log_path = logs / f"{name}.log"
    last = ""
    if log_path.exists():
        lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
        last = lines[-1] if lines else ""
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return "ERROR", f"no report ({error.__class__.__name__}), log: {last or 'no verdict line'}"
    verdict = report.get("verdict", "")
    if not last.startswith(f"SIGNOFF {verdict}"):
        return "ERROR", f"report.json says {verdict or 'nothing'} and the log says {last or 'nothing'}"
    statuses = Counter(check.get("status", "?") for check in report.get("checks", {}).values())
    figure = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    return f"SIGNOFF {verdict}", figure


# the verdict of an own check, from its log and its exit status
def own_row(key):
    log_path = logs / f"{key}.log"
    status_path = logs / f"{key}.status"
    if not log_path.exists():
        return "FAIL", "no log"
    lines = [line for line in log_path.read_text(errors="replace").splitlines()
             if re.match(rf"{key}: (PASS|FAIL)\b", line)]
    status = status_path.read_text().strip() if status_path.exists() else "?"
    if not lines:
        return "FAIL", f"no verdict line, exit {status}"
    verdict, _, figure = lines[-1][len(key) + 2:].partition(" ")
    if verdict == "PASS" and status != "0":
        return "FAIL", f"exit {status} after: {figure}"
    if verdict == "PASS" and figure.startswith("not applicable"):
        return "N/A", figure
    return verdict, figure


pending = pending_keys("signoff/pending")
rows = []
failed = []
for name in levels:
    verdict, figure = level_row(name)
    rows.append((name, verdict, figure))
    if verdict not in ("SIGNOFF PASS", "SIGNOFF OPEN"):
        failed.append(name)
notes = []
for key in checks:
    verdict, figure = own_row(key)
    if verdict == "FAIL" and key in pending:
        verdict = "FAIL (pending)"
    elif verdict == "FAIL":
        failed.append(key)
    elif key in pending:
        notes.append(f"{key} passes, so its row in signoff/pending must be removed")
    rows.append((key, verdict, figure))

width = max(len(row[0]) for row in rows) + 2
state = max(len(row[1]) for row in rows) + 2
print()
print(f"{'check':<{width}}{'verdict':<{state}}figure")
for name, verdict, figure in rows:
    print(f"{name:<{width}}{verdict:<{state}}{figure}")
print()
for note in notes:
    print(f"note: {note}")
if failed:
    print(f"make signoff: FAIL {', '.join(failed)}, logs in {logs}")
    sys.exit(1)
print(f"make signoff: every level passed or is open, and every own check passed or is pending, logs in {logs}")

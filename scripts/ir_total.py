import json
import re
import sys

LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0

paths = sys.argv[1:] or ["build/signoff/rci_bank/report.json", "build/signoff/rci_top/report.json"]
if len(paths) != 2:
    sys.exit("usage: ir_total.py BANK_REPORT TOP_REPORT")


def figures(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    values = report.get("figures", {})
    worst = values.get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        return None, f"{path} has no ir_drop_pct figure (verdict {report.get('verdict')})"
    rails = {}
    for key, value in values.items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if match and isinstance(value, (int, float)):
            rails[match.group(1)] = value
    return (worst, rails), None


levels = {}
problems = []
for name, path in zip(("rci_bank", "rci_top"), paths):
    found, problem = figures(path)
    if problem:
        problems.append(problem)
    else:
        levels[name] = found

if problems:
    for problem in problems:
        print(f"ir_total: {problem}")
    print("ir_total: FAIL figures missing")
    sys.exit(1)

# a level without figures per rail counts its worst rail on every rail
rails = sorted(set(levels["rci_bank"][1]) | set(levels["rci_top"][1])) or ["worst rail"]
failed = False
largest = 0.0
for name, (worst, _) in levels.items():
    status = "ok" if worst <= LEVEL_LIMIT else "over"
    failed |= worst > LEVEL_LIMIT
    print(f"ir_total: {name} {worst:.3f}% on its worst rail, limit {LEVEL_LIMIT}%, {status}")
for rail in rails:
    bank = levels["rci_bank"][1].get(rail, levels["rci_bank"][0])
    top = levels["rci_top"][1].get(rail, levels["rci_top"][0])
    total = bank + top
    largest = max(largest, total)
    status = "ok" if total <= TOTAL_LIMIT else "over"
    failed |= total > TOTAL_LIMIT
    print(f"ir_total: {rail} bank {bank:.3f}% + top {top:.3f}% = {total:.3f}%, limit {TOTAL_LIMIT}%, {status}")

verdict = "FAIL" if failed else "PASS"
print(f"ir_total: {verdict} bank {levels['rci_bank'][0]:.3f}%, top {levels['rci_top'][0]:.3f}%, "
      f"largest sum {largest:.3f}% against {TOTAL_LIMIT}%")
sys.exit(1 if failed else 0)

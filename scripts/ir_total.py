import json
import re
import sys

LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0

paths = sys.argv[1:] or ["build/signoff/rci_bank/report.json", "build/signoff/rci_top/report.json"]
if len(paths) != 2:
    sys.exit("usage: ir_total.py BANK_REPORT TOP_REPORT")


# the drop of each supply net, from the items drop/NET of the check ir
def rails(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{path} has no check ir (verdict {report.get('verdict')})")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) % ", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the drop in {item.get('name')}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the check ir measured no supply net ({check.get('status')}, {'; '.join(check.get('notes', []))})")
    print(f"ir_total: {report.get('name')} from {path}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops.items())))
    return drops


levels = {}
try:
    for name, path in zip(("rci_bank", "rci_top"), paths):
        levels[name] = rails(path)
except ValueError as error:
    print(f"ir_total: FAIL {error}")
    sys.exit(1)

bank, top = levels["rci_bank"], levels["rci_top"]
if set(bank) != set(top):
    print(f"ir_total: FAIL the levels have different supply nets: {sorted(bank)} and {sorted(top)}")
    sys.exit(1)

# The worst drop inside the bank is added to the worst at the top, which
# need not lie at a bank pin, so the sum is an upper bound.
failed = False
sums = []
for name, drops in levels.items():
    worst = max(drops.values())
    failed |= worst > LEVEL_LIMIT
    print(f"ir_total: {name} worst {worst:.3f}%, limit {LEVEL_LIMIT}%, {'over' if worst > LEVEL_LIMIT else 'ok'}")
for net in sorted(bank):
    total = bank[net] + top[net]
    failed |= total > TOTAL_LIMIT
    sums.append(f"{net} {bank[net]:.3f}% + {top[net]:.3f}% = {total:.3f}%")
    print(f"ir_total: {net} bank {bank[net]:.3f}% + top {top[net]:.3f}% = {total:.3f}%, "
          f"limit {TOTAL_LIMIT}%, {'over' if total > TOTAL_LIMIT else 'ok'}")

verdict = "FAIL" if failed else "PASS"
print(f"ir_total: {verdict} {', '.join(sums)}, limit {TOTAL_LIMIT}% a rail and {LEVEL_LIMIT}% a level")
sys.exit(1 if failed else 0)

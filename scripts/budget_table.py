"""Write the table of bank pin groups against their budgets in mode func, as
doc/budgets.rst gives it, from the report of make check-budgets
(build/signoff/own/budgets/budgets.rpt). It prints reStructuredText.

    python3 scripts/budget_table.py REPORT RUN
"""
import sys

ORDER = ["req_*", "req_init_heat*", "rsp_*", "rst_n", "scan_en", "scan_in*", "scan_out*"]


def section(lines, title):
    rows = {}
    inside = False
    for line in lines:
        if line.startswith(title):
            inside = True
            continue
        if inside and not line.strip():
            break
        if inside and not line.startswith("group"):
            fields = line.split()
            if len(fields) < 7 or fields[4] == "-":
                continue
            rows[(fields[0], fields[1])] = fields[4:7]
    if not rows:
        sys.exit(f"budget_table: no rows under '{title}'")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: budget_table.py REPORT RUN")
    lines = open(sys.argv[1]).read().splitlines()
    slow = section(lines, "slow func")
    fast = section(lines, "fast func")
    out = [f".. list-table:: Bank pin groups against their budgets, mode func (run {sys.argv[2]})",
           "   :header-rows: 1", "",
           "   * - pins", "     - placement",
           "     - slow: budget / figure / margin (ns)",
           "     - fast: budget / figure / margin (ns)"]
    for group in ORDER:
        first = True
        for bank in ("u_bank0", "u_bank1", "u_bank2", "u_bank3"):
            if (group, bank) not in slow or (group, bank) not in fast:
                sys.exit(f"budget_table: no row for {group} at {bank}")
            out.append(f"   * - ``{group}``" if first else "   * -")
            out.append(f"     - ``{bank}``")
            out.append("     - " + " / ".join(slow[(group, bank)]))
            out.append("     - " + " / ".join(fast[(group, bank)]))
            first = False
    print("\n".join(out))


main()

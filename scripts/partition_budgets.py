"""Outside budgets of the partition pins, read from the top's budget table."""
import fnmatch
import re

DIRECTIONS = ("input", "output")


class BudgetError(Exception):
    pass


def read_budgets(file_name):
    """Rows of (partition, port patterns, direction, budget in ps), in file order."""
    rows = []
    with open(file_name) as text:
        for line_number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            where = f"{file_name}:{line_number}"
            if len(fields) != 5:
                raise BudgetError(f"{where}: expected 5 fields, found {len(fields)}")
            partition, ports, direction, budget, _interface = fields
            if direction not in DIRECTIONS:
                raise BudgetError(f"{where}: unknown direction {direction}")
            try:
                value = float(budget)
            except ValueError:
                raise BudgetError(f"{where}: budget is not a number: {budget}")
            if value <= 0:
                raise BudgetError(f"{where}: budget must be positive")
            rows.append((partition, ports.split(), direction, value))
    if not rows:
        raise BudgetError(f"{file_name}: no budgets")
    return rows


def port_budget(rows, partition, port, direction):
    """Budget of one pin (a bus bit or a single port), or None without a row."""
    name = re.sub(r"\[.*", "", port)
    for row_partition, patterns, row_direction, value in rows:
        if row_partition != partition or row_direction != direction:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return value
    return None

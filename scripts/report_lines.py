# ============================================================================
# report_lines.py
# Reading the line reports that the timing and clock scripts write
# ============================================================================
# Each line of such a report is a kind followed by key=value fields. A line
# of another kind, with a word that is no field, or without a common field is
# a fault, and so is a report that cannot be read.

import re

FIELD = re.compile(r"(\w+)=(\S*)")


def read_records(path, kinds, common, faults):
    """Returns [(number, line, kind, fields)], or None if path can't be read."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return None
    records = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        kind, _, rest = line.partition(" ")
        fields = dict(FIELD.findall(rest))
        if kind not in kinds or len(fields) != len(rest.split()) \
                or any(key not in fields for key in common):
            faults.append(f"{path}:{number}: unparsed line: {line}")
            continue
        records.append((number, line, kind, fields))
    return records


def figure(fields, key, pattern, what, where, faults):
    """Returns fields[key] as a number, or None and a fault unless it matches."""
    value = fields.get(key, "")
    if not pattern.match(value):
        faults.append(f"{where}: {key} '{value}' is not {what}")
        return None
    return float(value)

# ============================================================================
# rst_table.py
# Simple reStructuredText tables for the report scripts
# ============================================================================


def simple_table(header, rows):
    """Lines of a simple table, columns as wide as their widest cell."""
    cells = [[str(cell) for cell in row] for row in [header] + list(rows)]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def write_report(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines))

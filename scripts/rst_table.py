# ============================================================================
# rst_table.py : reStructuredText tables and paragraphs for reports
# ============================================================================

import textwrap


def wrap(text):
    if "\n" in text or not text:
        return text
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)

#!/usr/bin/env python3
"""Writes a faulty copy of an abstract LEF for the cases of scripts/compare_lef.py."""

import re
import sys


def main():
    edit, source, target = sys.argv[1:4]
    text = open(source).read()
    if edit == "none":
        pass
    elif edit == "move_pin":
        start = text.index("PIN scan_en")
        rect = re.compile(r"RECT\s+([-0-9.]+)\s").search(text, start)
        moved = f"{float(rect.group(1)) + 0.096:.3f}"
        text = text[:rect.start(1)] + moved + text[rect.end(1):]
    elif edit == "wider":
        text, count = re.subn(r"SIZE ([0-9.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.1:.3f} BY", text, count=1)
        if not count:
            sys.exit("edit: no SIZE")
    elif edit == "drop_pin":
        start = text.index("  PIN scan_en")
        end = text.index("END scan_en", start) + len("END scan_en\n")
        text = text[:start] + text[end:]
    elif edit == "cut":
        text = text[:text.index("  PIN scan_en")]
    else:
        sys.exit(f"edit: unknown edit {edit}")
    open(target, "w").write(text)
    print(f"case: {edit} written to {target}")


if __name__ == "__main__":
    main()

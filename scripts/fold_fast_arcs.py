#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def groups(text, keyword):
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        found.append((match.group(1).strip(), match.start(), block_end(text, match.start())))
    return found


def top_level(found):
    kept = []
    for name, start, end in found:
        if not kept or start >= kept[-1][2]:
            kept.append((name, start, end))
    return kept


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1) if match else None


def table(group, name):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{(.*?)\}" % name, group, re.S)
    if not match:
        return None
    body = match.group(1)
    indices = re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"\s*\)", body)
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
    return match.start(1), match.end(1), indices, rows


def fold(group, unconditional, label):
    edits = []
    for name in TABLES:
        own = table(group, name)
        other = table(unconditional, name)
        if own is None and other is None:
            continue
        if own is None or other is None:
            raise ValueError(f"{label}: {name} is in one group and not the other")
        start, end, indices, rows = own
        if indices != other[2] or [len(row) for row in rows] != [len(row) for row in other[3]]:
            raise ValueError(f"{label}: {name} tables have different indices")
        body = group[start:end]
        values = ", \\\n".join('"' + ", ".join(f"{min(a, b):g}" for a, b in zip(row, row_other)) + '"'
                               for row, row_other in zip(rows, other[3]))
        body = re.sub(r"values\s*\(.*?\)\s*;", lambda m: f"values ({values});", body, count=1, flags=re.S)
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        group = group[:start] + body + group[end:]
    return group


def signatures(text):
    found = {}
    for cell, cell_start, cell_end in top_level(groups(text, "cell")):
        cell_text = text[cell_start:cell_end]
        for pin, pin_start, pin_end in top_level(groups(cell_text, "pin")):
            pin_text = cell_text[pin_start:pin_end]
            for _, start, end in top_level(groups(pin_text, "timing")):
                found.setdefault((cell, pin), []).append(
                    tuple(attribute(pin_text[start:end], key) for key in ("related_pin", "timing_sense", "timing_type", "when")))
    return found


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


# FOLDING
# A timing group of the fast library that the slow one lacks is dropped by the flow's timer at the fast corner, since
# the slow library's cells are the ones it links. A session with the fast library alone times it. Such a group must be
# unconditional beside conditional twins of the same pin pair; its tables are taken, entry by entry, as the minimum
# into each twin, so that early timing equals that of the whole library.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("slow_library")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = read(arguments.library)
    slow = signatures(read(arguments.slow_library))

    folded = []
    edits = []
    for cell, cell_start, cell_end in top_level(groups(text, "cell")):
        cell_text = text[cell_start:cell_end]
        for pin, pin_start, pin_end in top_level(groups(cell_text, "pin")):
            pin_text = cell_text[pin_start:pin_end]
            timings = top_level(groups(pin_text, "timing"))
            known = slow.get((cell, pin), [])
            for _, start, end in timings:
                group = pin_text[start:end]
                signature = tuple(attribute(group, key) for key in ("related_pin", "timing_sense", "timing_type", "when"))
                if signature in known:
                    continue
                label = f"{cell} {signature[0]} to {pin}"
                twins = [(s, e) for _, s, e in timings if (s, e) != (start, end)
                         and attribute(pin_text[s:e], "related_pin") == signature[0]
                         and attribute(pin_text[s:e], "when") is not None]
                if signature[3] is not None or not twins:
                    raise ValueError(f"{label}: the slow library lacks {signature} and it has no conditional twins")
                base = cell_start + pin_start
                for twin_start, twin_end in twins:
                    edits.append((base + twin_start, base + twin_end, fold(pin_text[twin_start:twin_end], group, label)))
                edits.append((base + start, base + end, ""))
                folded.append(label)

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if not folded:
        sys.exit(f"fold: every timing group of {arguments.library} is in {arguments.slow_library}")
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"fold: {len(folded)} groups folded into their conditional twins, written to {arguments.output}")
    for label in folded:
        print(f"  {label}")


if __name__ == "__main__":
    main()

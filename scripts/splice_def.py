#!/usr/bin/env python3
"""Replace the NETS entries of the listed nets in a DEF with those of a second DEF that routed them."""
import argparse
import re
import sys

ENTRY = re.compile(r'^\s*- (\S+)')


def net_entries(lines):
    """Index of the NETS section's entries: name -> (first line, last line)."""
    start = next((i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line)), None)
    if start is None:
        sys.exit('splice: no NETS section')
    entries = {}
    index = start + 1
    while not lines[index].startswith('END NETS'):
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f'splice: unexpected line {index + 1} in NETS: {lines[index].strip()[:80]}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('edited')
    parser.add_argument('routed')
    parser.add_argument('nets')
    parser.add_argument('output')
    args = parser.parse_args()

    edited = open(args.edited).read().split('\n')
    routed = open(args.routed).read().split('\n')
    names = [name.strip() for name in open(args.nets) if name.strip()]
    if not names:
        sys.exit('splice: the net list is empty')

    # DEF escapes brackets in names, the list does not.
    escape = lambda name: re.sub(r'([\[\]])', r'\\\1', name)
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    replace = {}
    for name in names:
        key = name if name in edited_entries else escape(name)
        if key not in edited_entries or key not in routed_entries:
            sys.exit(f'splice: net {name} is missing from one of the DEFs')
        first, last = routed_entries[key]
        block = routed[first:last + 1]
        if sum(line.count('(') for line in block) == 0:
            sys.exit(f'splice: net {name} has no connection in the routed DEF')
        replace[edited_entries[key][0]] = (edited_entries[key][1], block)

    output = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, block = replace[index]
            output.extend(block)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    open(args.output, 'w').write('\n'.join(output))
    wired = sum(1 for last, block in replace.values() if any('ROUTED' in line for line in block))
    print(f'splice: {len(replace)} nets replaced, {wired} of them with wires')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# Netlist copy for equivalence

import argparse
import re
import sys


# Turn an output of the top into an inner wire
def remove_output(text, port):
    header = re.search(r'^\s*module\s+\S+\s*\(', text, flags=re.MULTILINE)
    start = header.end()
    end = text.index(');', start)
    ports = [name.strip() for name in text[start:end].split(',')]
    if port not in ports:
        sys.exit(f'netlist copy: port {port} is not in the module header')
    ports.remove(port)
    body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', r'\1wire\2',
                          text[end:], count=1, flags=re.MULTILINE)
    if count == 0:
        sys.exit(f'netlist copy: no output declaration for {port}')
    return text[:start] + ',\n    '.join(ports) + body


# Give the first instance of a cell another cell with the same pins
def swap_first(text, old, new):
    match = re.search(r'^(\s*)' + re.escape(old) + r'\s+(\S+)', text, flags=re.MULTILINE)
    if match is None:
        sys.exit(f'netlist copy: no instance of {old} to swap')
    print(f'netlist copy: {match.group(2)} changed from {old} to {new}')
    return text[:match.start()] + match.group(1) + new + ' ' + match.group(2) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description='Copy a flat netlist, taking off outputs or swapping one cell.')
    parser.add_argument('source')
    parser.add_argument('copy')
    parser.add_argument('--remove-output', action='append', default=[], metavar='PORT',
                        help='make this output of the top an inner wire')
    parser.add_argument('--swap-first', metavar='OLD=NEW',
                        help='give the first instance of cell OLD the cell NEW instead')
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    if text.count('endmodule') != 1:
        sys.exit('netlist copy: expected exactly one module')

    # Apply the edits in order
    for port in args.remove_output:
        text = remove_output(text, port)
        print(f'netlist copy: output {port} taken off')
    if args.swap_first:
        old, new = args.swap_first.split('=')
        text = swap_first(text, old, new)

    with open(args.copy, 'w') as copy:
        copy.write(text)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Writes a copy of a synthesized netlist with the gate that drives one net inverted."""

import re
import sys

COMPLEMENT = {"XNOR2": "XOR2", "XOR2": "XNOR2", "AND2": "NAND2", "NAND2": "AND2",
              "OR2": "NOR2", "NOR2": "OR2", "AND3": "NAND3", "NAND3": "AND3",
              "OR3": "NOR3", "NOR3": "OR3", "BUF": "INV", "INV": "BUF"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_reuse_bad.py NETLIST NET OUT")
    source, net, target = sys.argv[1:]
    with open(source) as stream:
        statements = stream.read().split(";")
    output = re.compile(r"\.(Y|QN|Q)\(\s*" + re.escape("\\" + net) + r"\s*\)")
    drivers = [index for index, text in enumerate(statements) if output.search(text)]
    if len(drivers) != 1:
        sys.exit(f"eco_reuse_bad: {len(drivers)} drivers of {net}")
    text = statements[drivers[0]]
    match = re.search(r"^(\s*)([A-Z]+[0-9]?)(x\w+)\s+(\S+)", text)
    if not match or match.group(2) not in COMPLEMENT:
        sys.exit(f"eco_reuse_bad: no inverse for the driver of {net}")
    statements[drivers[0]] = text[:match.start(2)] + COMPLEMENT[match.group(2)] + text[match.end(2):]
    with open(target, "w") as stream:
        stream.write(";".join(statements))
    print(f"eco_reuse_bad: {match.group(4)} {match.group(2)}{match.group(3)} "
          f"now {COMPLEMENT[match.group(2)]}{match.group(3)}, driving {net}")


if __name__ == "__main__":
    main()

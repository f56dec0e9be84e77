#!/usr/bin/env python3
"""Instances that the ECO added, removed, resized, moved or reconnected, against 2% of the frozen design's."""

import argparse
import json
import re
import sys

# fill, decap and tap cells carry no function and are placed again by the flow
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYWORDS = {"EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO",
                      "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT"}
NET_KEYWORDS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
                "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "COVER", "FIXED", "ROUTED",
                "NOSHIELD"}
COMMENT = re.compile(r"(^|\s)#.*")
GONE = object()


class DefError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.nets = {}
        self.pins = {}
        self.ports = {}
        with open(path) as def_file:
            self.read(enumerate(def_file, 1))
        if not self.cells:
            raise DefError(f"{path}: no components")
        if not self.nets:
            raise DefError(f"{path}: no nets")

    def fail(self, number, message):
        raise DefError(f"{self.path}:{number}: {message}")

    def read(self, lines):
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    self.fail(number, f"bad {section} header")
                count = 0
                for start, statement in self.statements(lines, section):
                    if section == "COMPONENTS":
                        self.component(start, statement)
                    elif section == "NETS":
                        self.net(start, statement)
                    count += 1
                if count != int(words[1]):
                    self.fail(number, f"{section} announces {words[1]} entries and holds {count}")

    def statements(self, lines, section):
        statement = []
        start = None
        for number, line in lines:
            if "#" in line:
                line = COMMENT.sub("", line)
            words = line.split()
            if not words:
                continue
            if not statement and words[0] == "END":
                if words[1:] != [section]:
                    self.fail(number, f"{' '.join(words)} inside {section}")
                return
            if not statement:
                start = number
            while ";" in words:
                cut = words.index(";")
                statement.extend(words[:cut])
                if not statement:
                    self.fail(number, "empty statement")
                yield start, statement
                statement = []
                words = words[cut + 1:]
                start = number
            statement.extend(words)
        raise DefError(f"{self.path}: {section} has no END")

    def clauses(self, number, words, keywords):
        if words and words[0] != "+":
            self.fail(number, f"'{words[0]}' outside a '+' clause")
        starts = []
        index = -1
        while True:
            try:
                index = words.index("+", index + 1)
            except ValueError:
                break
            starts.append(index)
        clauses = [words[start + 1:end] for start, end in zip(starts, starts[1:] + [len(words)])]
        for clause in clauses:
            if not clause or clause[0] not in keywords:
                self.fail(number, f"unknown keyword '+ {' '.join(clause[:1])}'")
        return clauses

    def component(self, number, words):
        if len(words) < 3 or words[0] != "-":
            self.fail(number, "component entry is not '- name master ...'")
        name, master = words[1], words[2]
        if name in self.cells:
            self.fail(number, f"component {name} twice")
        place = None
        for clause in self.clauses(number, words[3:], COMPONENT_KEYWORDS):
            if clause[0] in ("PLACED", "FIXED", "COVER"):
                if len(clause) != 6 or clause[1] != "(" or clause[4] != ")" or clause[5] not in ORIENTATIONS:
                    self.fail(number, f"placement of {name} is not '( x y ) orientation'")
                try:
                    place = (int(clause[2]), int(clause[3]), clause[5])
                except ValueError:
                    self.fail(number, f"placement of {name} has no integer location")
            elif clause[0] == "UNPLACED" and len(clause) != 1:
                self.fail(number, f"UNPLACED of {name} takes no location")
        self.cells[name] = (master, place)

    def net(self, number, words):
        if len(words) < 2 or words[0] != "-":
            self.fail(number, "net entry is not '- name ( cell pin ) ...'")
        name = words[1]
        if name == "MUSTJOIN":
            self.fail(number, "MUSTJOIN nets are not handled")
        if name in self.nets:
            self.fail(number, f"net {name} twice")
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            group = words[index + 1:index + 4]
            if len(group) == 3 and group[2] == ")":
                index += 4
            elif words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                index += 6
            else:
                self.fail(number, f"connection of net {name} is not '( cell pin )'")
            cell, pin = group[0], group[1]
            if cell == "*":
                self.fail(number, f"net {name} connects every cell's {pin}, which only a special net may")
            if cell == "PIN":
                if pin in self.ports:
                    self.fail(number, f"port {pin} on nets {self.ports[pin]} and {name}")
                self.ports[pin] = name
                members.append(("PIN", pin))
                continue
            if cell not in self.cells:
                self.fail(number, f"net {name} names {cell}, which COMPONENTS lacks")
            connected = self.pins.setdefault(cell, {})
            if pin in connected:
                self.fail(number, f"{cell}/{pin} on nets {connected[pin]} and {name}")
            connected[pin] = name
            members.append((cell, pin))
        self.clauses(number, words[index:], NET_KEYWORDS)
        self.nets[name] = members

    def logic(self):
        return {name for name, (master, _) in self.cells.items() if not master.startswith(PHYSICAL)}

    def net_of(self, member):
        if member[0] == "PIN":
            return self.ports.get(member[1])
        return self.pins.get(member[0], {}).get(member[1])


# A pin keeps its connection while its net keeps its name, so a net that gains a tap or
# loses loads to an inserted buffer changes only the pins that moved. A frozen net whose
# name is gone counts as renamed where every one of its members is still there, all on
# one new net that holds no other frozen connection. Else its pins count as reconnected.
def net_images(frozen, eco, removed):
    images = {name: name for name in frozen.nets if name in eco.nets}
    for name, members in frozen.nets.items():
        if name in images or not members:
            continue
        if any(member[0] in removed for member in members):
            continue
        targets = {eco.net_of(member) for member in members}
        if len(targets) != 1:
            continue
        target = targets.pop()
        if target is None or target in frozen.nets:
            continue
        if all(frozen.net_of(member) in (name, None) for member in eco.nets[target]):
            images[name] = target
    return images


def reconnected(frozen, eco, common, images):
    changed = set()
    for cell in common:
        before = frozen.pins.get(cell, {})
        after = eco.pins.get(cell, {})
        for pin in before.keys() | after.keys():
            net = before.get(pin)
            expected = None if net is None else images.get(net, GONE)
            if expected != after.get(pin):
                changed.add(cell)
                break
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen design")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--report", help="sign-off report.json of the ECO, whose figures are checked too")
    parser.add_argument("--list", help="file for the changed instances, one a line with its changes")
    parser.add_argument("--share", type=float, default=0.02)
    args = parser.parse_args()

    try:
        frozen = Design(args.frozen)
        eco = Design(args.eco)
    except (DefError, OSError) as error:
        sys.exit(f"eco_count: {error}")

    frozen_logic = frozen.logic()
    eco_logic = eco.logic()
    common = frozen_logic & eco_logic
    changes = {
        "added": eco_logic - frozen_logic,
        "removed": frozen_logic - eco_logic,
        "resized": {name for name in common if frozen.cells[name][0] != eco.cells[name][0]},
        "moved": {name for name in common if frozen.cells[name][1] != eco.cells[name][1]},
    }
    changes["reconnected"] = reconnected(frozen, eco, common, net_images(frozen, eco, changes["removed"]))
    changed = set().union(*changes.values())
    limit = int(args.share * len(frozen_logic))

    if args.list:
        with open(args.list, "w") as list_file:
            for name in sorted(changed):
                kinds = [kind for kind, names in changes.items() if name in names]
                list_file.write(f"{name} {' '.join(kinds)}\n")

    print(f"frozen instances {len(frozen_logic)} without fill, decap and tap cells, limit {limit} ({args.share:.0%})")
    failed = len(changed) > limit
    breakdown = ", ".join(f"{len(names)} {kind}" for kind, names in changes.items())
    print(f"own count: {breakdown}, {len(changed)} changed instances: {'FAIL' if failed else 'ok'}")

    # sign-off has no reconnect figure, and its sum counts a cell twice that is both resized and moved
    if args.report:
        with open(args.report) as report_file:
            figures = json.load(report_file).get("figures", {})
        try:
            signoff = {kind: int(figures[f"cells_{kind}"]) for kind in ("added", "removed", "resized", "moved")}
        except KeyError as missing:
            sys.exit(f"eco_count: {args.report} has no figure {missing}")
        total = sum(signoff.values())
        failed |= total > limit
        breakdown = ", ".join(f"{count} {kind}" for kind, count in signoff.items())
        print(f"sign-off: {breakdown}, {total} in all: {'FAIL' if total > limit else 'ok'} "
              "(sign-off has no reconnect figure, so the reconnected count above is this script's own)")
        for kind, count in signoff.items():
            if count != len(changes[kind]):
                print(f"note: sign-off counts {count} {kind}, this script {len(changes[kind])}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

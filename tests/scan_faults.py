#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SCD\((\s*\\\S+\s+|[^()]*)\)")


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        chain, position, name, kind = words
        if kind == "flop":
            chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    return chains


def declaration(text, name):
    """Start and end of an instance's connection list in the netlist."""
    escaped = re.escape(name)
    match = re.search(rf"^\s*sg13g2_\w+\s+(\\{escaped}\s|{escaped})\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"faults: no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def scan_input(text, name):
    start, end = declaration(text, name)
    found = SCAN_INPUT.search(text, start, end)
    if not found:
        sys.exit(f"faults: {name} has no SCD connection")
    return found


def main():
    parser = argparse.ArgumentParser(description="Stitched netlists with one broken scan link each.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    args = parser.parse_args()
    text = open(args.netlist).read()
    chains = read_chains(args.chains)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # SWAPPED LINK
    # Two neighbours in chain 3 trade scan inputs: the first then shifts its
    # own output and the second skips it.
    members = chains[3]
    first, second = members[len(members) // 2], members[len(members) // 2 + 1]
    link_first = scan_input(text, first)
    link_second = scan_input(text, second)
    edits = sorted([(link_first, link_second.group(1)), (link_second, link_first.group(1))],
                   key=lambda edit: edit[0].start(), reverse=True)
    swapped = text
    for match, net in edits:
        swapped = swapped[:match.start(1)] + net + swapped[match.end(1):]
    (work / "swapped.v").write_text(swapped)
    print(f"faults: swapped.v trades the scan inputs of {first} and {second}")

    # CUT LINK
    # A flop near the end of chain 6 takes a constant instead of its
    # neighbour's output.
    members = chains[6]
    victim = members[-3]
    link = scan_input(text, victim)
    cut = text[:link.start(1)] + "1'b0" + text[link.end(1):]
    (work / "cut.v").write_text(cut)
    print(f"faults: cut.v ties the scan input of {victim} low")
    return 0


if __name__ == "__main__":
    sys.exit(main())

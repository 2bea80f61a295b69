#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

PLACED = re.compile(r"^(\s*- )(\S+) (\S+) (.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)\s*$")
LOGIC = re.compile(r"^sg13g2_(buf|inv|nand|nor|and|or|xor|xnor|a2|o2)")


def doctor(base, out, site):
    """Move every 15th logic cell by one site, resize 10 buffers, add 30 cells and remove 5."""
    lines = open(base).read().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    body = []
    moved = resized = removed = 0
    template = None
    logic_seen = 0
    for line in lines[start + 1:end]:
        match = PLACED.match(line)
        if not match or not LOGIC.match(match.group(3)):
            body.append(line)
            continue
        logic_seen += 1
        prefix, name, master, middle, x, y, suffix = match.groups()
        if template is None:
            template = match
        if removed < 5 and logic_seen % 97 == 0:
            removed += 1
            continue
        if resized < 10 and master == "sg13g2_buf_1" and logic_seen % 7 == 0:
            master = "sg13g2_buf_2"
            resized += 1
        elif logic_seen % 15 == 0:
            x = str(int(x) + site)
            moved += 1
        body.append(f"{prefix}{name} {master} {middle}{x} {y}{suffix}")
    prefix, name, master, middle, x, y, suffix = template.groups()
    for index in range(30):
        body.append(f"{prefix}eco_added_{index} sg13g2_buf_2 {middle}{x} {y}{suffix}")
    header = f"COMPONENTS {len(body)} ;"
    Path(out).write_text("\n".join(lines[:start] + [header] + body + lines[end:]) + "\n")
    return {"added": 30, "removed": removed, "resized": resized, "moved": moved}


def run(script, base, eco, lefs, limit):
    command = [sys.executable, script, base, eco, "--limit", str(limit)]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("work")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    script = str(Path(__file__).resolve().parent.parent / "scripts" / "eco_count.py")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    failures = 0

    # UNCHANGED LAYOUT
    status, output = run(script, args.base, args.base, args.lef, 4.0)
    if status != 0 or "ECO COUNT PASS" not in output:
        print(output)
        print("faults: the base compared with itself did not pass")
        failures += 1

    # DOCTORED LAYOUT
    doctored = str(Path(args.work) / "doctored.def")
    expected = doctor(args.base, doctored, 480)
    status, output = run(script, args.base, doctored, args.lef, 4.0)
    Path(args.work, "doctored.log").write_text(output)
    if status == 0 or "ECO COUNT FAIL" not in output:
        print(output)
        print("faults: the doctored layout passed")
        failures += 1
    for label, count in expected.items():
        if not re.search(rf"^{label}\s+{count}\s", output, re.MULTILINE):
            print(f"faults: expected {count} {label} cells in {doctored}")
            failures += 1
    print("\n".join(line for line in output.splitlines() if not line.startswith("eco-count: ")))

    # MISSING LAYOUT
    status, output = run(script, args.base, str(Path(args.work) / "absent.def"), args.lef, 4.0)
    if status == 0 or "ECO COUNT FAIL" not in output:
        print("faults: a missing layout passed")
        failures += 1

    if failures:
        print(f"ECO COUNT FAULTS FAIL {failures}")
        return 1
    print("ECO COUNT FAULTS PASS: the doctored and missing layouts failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())

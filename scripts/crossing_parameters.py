#!/usr/bin/env python3
"""Write the parameters of register_ring's two handshake crossings as macros for a testbench."""
import argparse
import re
import sys

INSTANCES = {"u_settings_crossing": "SETTINGS", "u_status_crossing": "STATUS"}


def number(text):
    text = text.replace("_", "").strip()
    sized = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F]+)", text)
    if sized:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(3).lower()]
        return int(sized.group(4), base)
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def resolve(text, constants, depth=0):
    value = number(text)
    if value is None and text.strip() in constants and depth < 8:
        value = resolve(constants[text.strip()], constants, depth + 1)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("register_ring")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    source = open(args.register_ring).read()
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    source = re.sub(r"//[^\n]*", "", source)

    constants = dict(re.findall(r"localparam\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", source))

    lines = []
    found = set()
    for block, instance in re.findall(r"handshake_crossing\s*#\s*\((.*?)\)\s*(\w+)\s*\(", source, flags=re.S):
        if instance not in INSTANCES:
            continue
        settings = []
        width = None
        for name, text in re.findall(r"\.(\w+)\s*\(([^()]*)\)", block):
            value = resolve(text, constants)
            if value is None:
                sys.exit(f"crossing_parameters: {instance}.{name} = {text.strip()} is no constant")
            settings.append(f".{name}({value})")
            if name == "WIDTH":
                width = value
        if width is None:
            sys.exit(f"crossing_parameters: {instance} sets no WIDTH")
        prefix = INSTANCES[instance]
        lines.append(f"`define {prefix}_CROSSING_WIDTH {width}")
        lines.append(f"`define {prefix}_CROSSING_PARAMETERS {', '.join(settings)}")
        lines.append(f"`define {prefix}_CROSSING_TEXT \"{', '.join(settings)}\"")
        found.add(instance)

    missing = sorted(set(INSTANCES) - found)
    if missing:
        sys.exit(f"crossing_parameters: no instance {', '.join(missing)} in {args.register_ring}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

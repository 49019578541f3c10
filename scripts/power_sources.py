#!/usr/bin/env python3
"""Supply taps of a sign-off configuration against the flow's record of them."""
import argparse
import re
import sys
import tomllib


def read_sources(path, table):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    if table:
        data = data.get("power", {})
    sources = data.get("sources")
    if not sources:
        raise ValueError(f"{path}: no supply sources")
    return sources


def format_line(net, points):
    entries = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points)
    return f"sources.{net} = [{entries}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="signoff/LEVEL.toml")
    parser.add_argument("record", help="the flow's power_sources.toml")
    parser.add_argument("--write", action="store_true", help="copy the record into the configuration")
    args = parser.parse_args()

    try:
        recorded = read_sources(args.record, table=False)
        configured = read_sources(args.config, table=True)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"POWER SOURCES FAIL: {error}")
        return 1

    if args.write:
        text = open(args.config).read()
        lines = [format_line(net, points) for net, points in sorted(recorded.items())]
        text, count = re.subn(r"(?m)^sources\.\w+ = .*\n(?:sources\.\w+ = .*\n)*", "\n".join(lines) + "\n", text)
        if count != 1:
            print(f"POWER SOURCES FAIL: {args.config} holds {count} blocks of sources lines, expected 1")
            return 1
        open(args.config, "w").write(text)
        print(f"{args.config}: sources of {', '.join(sorted(recorded))} written from {args.record}")
        return 0

    failed = False
    for net in sorted(set(recorded) | set(configured)):
        want = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in recorded.get(net, []))
        have = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in configured.get(net, []))
        status = "PASS" if want == have else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  {net}: {len(have)} sources configured, {len(want)} recorded")
        for point in sorted(set(want) ^ set(have)):
            side = "recorded only" if point in want else "configured only"
            print(f"      {side}: {point[0]} {point[1]:.2f} {point[2]:.2f}")
    print(f"POWER SOURCES {'FAIL' if failed else 'PASS'}: {args.config}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

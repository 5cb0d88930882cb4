#!/usr/bin/env python3
"""Switching activity of one scope over a window of a simulation"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
ESCAPED = re.compile(r"\\(\S+)(?=\s)")
RENAMED = re.compile(r"^escaped__([0-9a-f]+)$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"activity_window: FAIL {text}")
    sys.exit(1)


def rename(source, target):
    """Write the netlist with every escaped identifier spelled as escaped__ and its hex code"""
    try:
        with open(source) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    renamed, count = ESCAPED.subn(lambda match: "escaped__" + match[1].encode().hex(), text)
    with open(target, "w") as stream:
        stream.write(renamed)
    print(f"activity_window: {count} escaped identifiers renamed in {target}")


def read(path, scope):
    """Return the duration in ns and {net: [T0, T1, TC]} of the nets directly under scope"""
    try:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        tokens = TOKEN.findall(text)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = {}
    nets = {}
    path_names = []
    kinds = []
    found = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            if not kinds:
                fail(f"unbalanced parentheses in {path}")
            if kinds.pop() == "INSTANCE":
                path_names.pop()
            position += 1
            continue
        if token != "(":
            if not kinds:
                fail(f"unparsed token {token!r} in {path}")
            position += 1
            continue
        if position + 1 >= len(tokens):
            fail(f"{path} ends inside a block")
        keyword = tokens[position + 1]

        # Read a header entry
        if keyword in ("DURATION", "TIMESCALE") and len(path_names) == 0:
            closing = tokens.index(")", position)
            header[keyword] = "".join(tokens[position + 2:closing])
            position = closing + 1
            continue

        # Descend into an instance
        if keyword == "INSTANCE":
            path_names.append(tokens[position + 2].strip('"'))
            kinds.append("INSTANCE")
            position += 3
            continue

        # Read the nets of the scope, and skip all others
        if keyword == "NET" and "/".join(path_names) == scope:
            found = True
            position += 2
            while tokens[position] == "(":
                name = tokens[position + 1]
                counts = {}
                position += 2
                while tokens[position] == "(":
                    counts[tokens[position + 1]] = tokens[position + 2]
                    if tokens[position + 3] != ")":
                        fail(f"unparsed entry of {name} in {path}")
                    position += 4
                if tokens[position] != ")" or not {"T0", "T1", "TC"} <= counts.keys():
                    fail(f"unparsed net {name} in {path}")
                try:
                    nets[name] = [int(counts["T0"]), int(counts["T1"]), int(counts["TC"])]
                except ValueError:
                    fail(f"counts of {name} in {path} are not whole numbers")
                position += 1
            if tokens[position] != ")":
                fail(f"unparsed NET block in {path}")
            position += 1
            continue
        kinds.append(keyword)
        position += 2
    if kinds:
        fail(f"{path} ends inside a block")
    if not found:
        fail(f"no nets under {scope} in {path}")
    if "DURATION" not in header or "TIMESCALE" not in header:
        fail(f"no DURATION or TIMESCALE in {path}")
    timescale = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", header["TIMESCALE"])
    if not timescale or not header["DURATION"].isdigit():
        fail(f"unparsed TIMESCALE {header['TIMESCALE']} or DURATION {header['DURATION']} in {path}")
    unit = int(timescale[1]) * UNITS[timescale[2]]
    for counts in nets.values():
        counts[0] *= unit
        counts[1] *= unit
    return int(header["DURATION"]) * unit, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rename", metavar="NETLIST", help="rename the escaped identifiers of a netlist into --out")
    parser.add_argument("--scope", help="instance path, for example xbar_tb/dut/u_slice0")
    parser.add_argument("--end", help="SAIF of the run stopped at the window's end")
    parser.add_argument("--start", help="SAIF of the same run stopped at the window's start")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.rename:
        rename(options.rename, options.out)
        return
    if not options.scope or not options.end:
        fail("--scope and --end are needed")

    # Read the counts at the end of the window
    duration, nets = read(options.end, options.scope)
    print(f"activity_window: {len(nets)} nets under {options.scope}, {duration:.3f} ns in {options.end}")

    # Take away the counts at its start
    if options.start:
        start, start_nets = read(options.start, options.scope)
        if start_nets.keys() != nets.keys():
            fail(f"{options.start} and {options.end} hold different nets")
        if not 0 <= start < duration:
            fail(f"the window starts at {start:.3f} ns and ends at {duration:.3f} ns")
        for name, counts in nets.items():
            counts[:] = [end - begin for end, begin in zip(counts, start_nets[name])]
            if min(counts) < 0:
                fail(f"{name} has fewer transitions at the end than at the start, so the runs differ")
        duration -= start
        print(f"activity_window: window of {duration:.3f} ns from {start:.3f} ns")

    # Write one line a net: name, transitions and share of time high
    restored = 0
    lines = [f"duration_ns {duration:.4f}"]
    for name, (low, high, toggles) in nets.items():
        name = name.replace("\\", "")
        match = RENAMED.match(name)
        if match:
            name = bytes.fromhex(match[1]).decode()
            restored += 1
        lines.append(f"{name} {toggles} {high / max(low + high, 1e-9):.6f}")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"activity_window: wrote {options.out}, {restored} escaped names restored")


if __name__ == "__main__":
    main()

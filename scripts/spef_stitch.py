#!/usr/bin/env python3
# Stitch partition port nets into the top SPEF

import argparse
import re
import sys

UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
MAPPED = re.compile(r"^\*(\d+)(.*)$")


def fail(message):
    print(f"spef_stitch: FAIL {message}")
    sys.exit(1)


def read_spef(path):
    """Return the header lines, the unit lines and the net sections, with mapped names expanded."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = []
    units = {}
    names = {}
    sections = []
    section = None
    in_map = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            words = line.split()
            if not words:
                if section is None:
                    header.append(line)
                continue
            key = words[0]
            if key == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                if MAPPED.match(key) and len(words) == 2:
                    names[key[1:]] = words[1]
                    continue
                in_map = False
            if names:
                words = [expand(word, names) for word in words]
            if key == "*D_NET":
                if section is not None:
                    fail(f"{path} line {number}: *D_NET inside an open net")
                section = {"net": words[1], "conn": [], "cap": [], "res": [], "part": None}
                continue
            if section is None:
                if key in UNIT_KEYS:
                    units[key] = " ".join(words[1:])
                header.append(" ".join(words))
                continue
            if key == "*END":
                sections.append(section)
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section["part"] = key[1:].lower()
            elif section["part"] == "conn" and key in ("*P", "*I"):
                section["conn"].append(words)
            elif section["part"] in ("cap", "res") and key.isdigit():
                section[section["part"]].append(words[1:])
            else:
                fail(f"unparsed line {number} in {path}: {line}")
    if section is not None:
        fail(f"{path} ends inside net {section['net']}")
    if not sections:
        fail(f"no nets in {path}")
    return header, units, sections


def expand(word, names):
    match = MAPPED.match(word)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return word


def port_nets(sections, path):
    """Index a partition's nets by the one port that each reaches."""
    found = {}
    for section in sections:
        ports = [entry[1] for entry in section["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            fail(f"net {section['net']} in {path} reaches ports {' '.join(ports)}")
        if ports:
            found[ports[0]] = section
    return found


def splice(net, instance, port, inner, next_node):
    """Return the renamed nodes and the entries of the partition's net behind instance:port, joined at a new node."""
    junction = f"{net}:{next_node()}"
    renamed = {f"{instance}:{port}": junction}
    conn, cap, res = [], [], []
    if inner is None:
        return renamed, conn, cap, res
    local = {port: junction}

    # Rename the partition's nodes into the top net
    def node(name):
        if name not in local:
            if ":" in name and name.rsplit(":", 1)[0] == inner["net"]:
                local[name] = f"{net}:{next_node()}"
            else:
                local[name] = f"{instance}/{name}"
        return local[name]

    for entry in inner["conn"]:
        if entry[0] == "*I":
            conn.append(["*I", node(entry[1])] + entry[2:])
    pins = {entry[1] for entry in inner["conn"]}
    for entry in inner["cap"]:
        # Ground a coupling capacitor on this net's own node
        own = entry[0]
        if len(entry) == 3 and not (own == port or own in pins or own.rsplit(":", 1)[0] == inner["net"]):
            own = entry[1]
        cap.append([node(own), entry[-1]])
    for entry in inner["res"]:
        res.append([node(entry[0]), node(entry[1]), entry[2]])
    return renamed, conn, cap, res


def stitch(section, partitions):
    net = section["net"]
    used = [0]
    for words in section["cap"] + section["res"]:
        for word in words:
            match = re.match(re.escape(net) + r":(\d+)$", word)
            if match:
                used.append(int(match.group(1)))
    counter = [max(used)]

    def next_node():
        counter[0] += 1
        return counter[0]

    renamed = {}
    kept, conn, cap, res = [], [], [], []
    for entry in section["conn"]:
        instance, _, port = entry[1].partition(":")
        if entry[0] == "*I" and instance in partitions:
            inner = partitions[instance].get(port)
            names, more_conn, more_cap, more_res = splice(net, instance, port, inner, next_node)
            renamed.update(names)
            conn += more_conn
            cap += more_cap
            res += more_res
        else:
            kept.append(entry)
    if not renamed:
        return 0
    section["conn"] = kept + conn
    section["cap"] = [[renamed.get(word, word) for word in entry[:-1]] + [entry[-1]] for entry in section["cap"]] + cap
    section["res"] = [[renamed.get(entry[0], entry[0]), renamed.get(entry[1], entry[1]), entry[2]]
                      for entry in section["res"]] + res
    return len(renamed)


def total(section):
    return sum(float(entry[-1]) for entry in section["cap"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the top and each partition's port nets
    header, units, sections = read_spef(options.top)
    partitions = {}
    cache = {}
    for item in options.part:
        instance, _, path = item.partition("=")
        if not instance or not path:
            fail(f"bad --part {item}")
        if path not in cache:
            print(f"spef_stitch: reading {path}")
            _, part_units, part_sections = read_spef(path)
            if part_units != units:
                fail(f"units of {path} differ from {options.top}: {part_units} against {units}")
            cache[path] = port_nets(part_sections, path)
        partitions[instance] = cache[path]
    if not partitions:
        fail("no partitions given")

    # Splice every partition pin of every top net
    spliced = 0
    nets = 0
    for section in sections:
        count = stitch(section, partitions)
        spliced += count
        nets += count > 0
    if spliced == 0:
        fail(f"no top net in {options.top} reaches a partition pin")

    # Write the stitched nets
    with open(options.out, "w") as out:
        for line in header:
            out.write(line + "\n")
        for section in sections:
            out.write(f"\n*D_NET {section['net']} {total(section):.6g}\n*CONN\n")
            for entry in section["conn"]:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for index, entry in enumerate(section["cap"], 1):
                out.write(f"{index} {' '.join(entry)}\n")
            out.write("*RES\n")
            for index, entry in enumerate(section["res"], 1):
                out.write(f"{index} {' '.join(entry)}\n")
            out.write("*END\n")
    print(f"spef_stitch: {spliced} partition pins on {nets} of {len(sections)} top nets, written to {options.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Netlist copy with some output ports turned into inner wires"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST.v COPY.v PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # Take the top module, the last one in the file
    start = text.rfind("\nmodule ") + 1
    head_end = text.index(";", start)
    head, body = text[start:head_end], text[head_end:]
    for port in ports:
        names = [name.strip() for name in head[head.index("(") + 1:].rstrip(")").split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is no port of the top module")
        names.remove(port)
        head = head[:head.index("(") + 1] + ",\n    ".join(names) + ")"
        body, found = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not found:
            sys.exit(f"drop_ports: no output declaration of {port}")
        print(f"drop_ports: {port} is an inner wire in {copy}")

    with open(copy, "w") as out:
        out.write(text[:start] + head + body)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()

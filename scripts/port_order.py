#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_order.py : netlist ports in the order of the RTL header
# ----------------------------------------------------------------------------
"""Rewrite the top module's port list of a netlist in the order of the RTL's header.

usage: port_order.py RTL_TOP NETLIST_IN NETLIST_OUT

The layout tool writes ports sorted by width and name; integration instantiates
the block by the order that the RTL declares.
"""

import re
import sys


def rtl_order(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{top}\b.*?\((.*?)\);", re.sub(r"#\s*\(.*?\)\s*(?=\()", "", text, flags=re.S), re.S)
    names = []
    for declaration in header[1].split(","):
        words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration))
        if words:
            names.append(words[-1])
    return names


def main():
    rtl, netlist_in, netlist_out = sys.argv[1:4]
    text = open(netlist_in).read()
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    top = match[1]
    written = [name.strip() for name in match[2].split(",")]
    wanted = rtl_order(rtl, top)
    if sorted(written) != sorted(wanted):
        sys.exit(f"port_order.py: the netlist's ports differ from the RTL's: {sorted(set(written) ^ set(wanted))}")
    header = f"module {top} (" + ",\n    ".join(wanted) + ");"
    open(netlist_out, "w").write(text[:match.start()] + header + text[match.end():])


if __name__ == "__main__":
    main()

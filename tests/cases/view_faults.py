#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_faults.py : hand-off views with one fault in each
# ----------------------------------------------------------------------------
"""Copy the hand-off views with faults that view-check must find.

usage: view_faults.py VIEWS_DIR OUT_DIR

LEF: s_axis_tvalid moved to M5 and ring_in_frame left out. SS Liberty: the
setup of m_axis_tready 5 ps short and the pin s_axis_tlast left out. Netlist:
m_axis_tdata[0] and m_axis_tdata[1] swapped at their drivers. A second netlist,
TOP_inverted.v, has m_axis_tvalid inverted behind its driver, a difference that
shows in the first cycle after reset.
"""

import os
import re
import shutil
import sys

TOP = "kanjira_doa"


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"view_faults.py: no {what} to change")
    return result


def main():
    views, out = sys.argv[1:3]
    os.makedirs(out, exist_ok=True)

    # LEF
    lef = open(f"{views}/{TOP}.lef").read()
    lef = replace_once(lef, r"(PIN s_axis_tvalid\n.*?LAYER )M4", r"\1M5", "s_axis_tvalid layer")
    lef = replace_once(lef, r"^  PIN ring_in_frame\n.*?^  END ring_in_frame\n", "", "ring_in_frame pin")
    open(f"{out}/{TOP}.lef", "w").write(lef)

    # Liberty
    for corner in ("TT", "FF"):
        shutil.copy(f"{views}/{TOP}_{corner}.lib", out)
    liberty = open(f"{views}/{TOP}_SS.lib").read()
    setup = re.search(r'pin\("m_axis_tready"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\("([-\d.]+)', liberty, re.S)
    if not setup:
        sys.exit("view_faults.py: no setup of m_axis_tready to change")
    liberty = liberty[:setup.start(1)] + f"{float(setup[1]) - 5:.2f}" + liberty[setup.end(1):]
    liberty = replace_once(liberty, r'^    pin\("s_axis_tlast"\) \{\n.*?^    \}\n', "", "s_axis_tlast pin")
    open(f"{out}/{TOP}_SS.lib", "w").write(liberty)

    # Netlist
    netlist = open(f"{views}/{TOP}.v").read()
    netlist = replace_once(netlist, r"\.Y\(m_axis_tdata\[0\]\)", ".Y(m_axis_tdata[@])", "m_axis_tdata[0] driver")
    netlist = replace_once(netlist, r"\.Y\(m_axis_tdata\[1\]\)", ".Y(m_axis_tdata[0])", "m_axis_tdata[1] driver")
    netlist = netlist.replace(".Y(m_axis_tdata[@])", ".Y(m_axis_tdata[1])")
    open(f"{out}/{TOP}.v", "w").write(netlist)

    # Netlist with an inverted output
    netlist = open(f"{views}/{TOP}.v").read()
    netlist = replace_once(netlist, r"\.Y\(m_axis_tvalid\)", ".Y(m_axis_tvalid_fault)", "m_axis_tvalid driver")
    netlist = replace_once(netlist, r"^(\s*output m_axis_tvalid;\n)", r"\1  wire m_axis_tvalid_fault;\n",
                           "m_axis_tvalid declaration")
    netlist = replace_once(netlist, r"^endmodule",
                           "  INVx1_ASAP7_75t_L fault_inverter (.A(m_axis_tvalid_fault), .Y(m_axis_tvalid));\n"
                           "endmodule", "end of module")
    open(f"{out}/{TOP}_inverted.v", "w").write(netlist)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain lengths and shift simulation
# ----------------------------------------------------------------------------
"""Trace the scan chains of a netlist, shift through each in simulation, and compare.

usage: scan_shift.py NETLIST --out DIR --simulate COMMAND

COMMAND runs the simulator on the file list DIR/files.f, written in place of
{files}. Exit 1 when a chain is broken, its simulated length differs from the
netlist, a pattern bit is lost, or a scan flop is on no chain.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 17
RING_CHAIN = 16
PATTERN_LENGTH = 256
KIT_MODELS = "$FLOW_HOME/platforms/asap7/verilog/stdcell"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
RESULT = re.compile(r"chain\s+(\d+): length\s+(\d+), parity (\d), (\d+) of (\d+) pattern bits wrong")


def clean(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    """{net: (cell, instance, pins)} for the output of every flop, buffer and inverter, and the scan flops."""
    text = open(path).read()
    drivers = {}
    flops = set()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        name = clean(name)
        if cell.startswith("SDFH"):
            flops.add(name)
        for pin in ("QN", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    for target, source in ASSIGN.findall(text):
        drivers[clean(target)] = ("assign", clean(target), {"A": clean(source)})
    return drivers, flops


def trace(drivers, chain):
    """Scan flops of one chain, from scan_out back to scan_in, and the reason it ends."""
    net = f"scan_out[{chain}]"
    members = []
    for _ in range(len(drivers)):
        if net == f"scan_in[{chain}]":
            return members[::-1], ""
        if net not in drivers:
            return members, f"stops at net {net}"
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH"):
            members.append(name)
            net = pins.get("SI", "")
        elif cell == "assign" or re.match(r"(BUF|HB|INV)", cell):
            net = pins.get("A", "")
        else:
            return members, f"reaches {cell} {name}"
    return members, "loops"


# ============================================================================
# Cell models in every threshold flavour
# ============================================================================
# The kit models the regular-Vt cells only. The other flavours share their
# function, so they are copies under the flavour's name, without the UDPs
# that the first copy already defines.
def write_models(netlist, folder):
    kit = sorted(glob.glob(os.path.join(os.path.expandvars(KIT_MODELS), "*_RVT_TT_*.v")))
    if not kit:
        sys.exit(f"no cell models in {KIT_MODELS}")
    flavours = sorted(set(re.findall(r"_ASAP7_75t_(L|SL)\b", open(netlist).read())))
    files = list(kit)
    for flavour in flavours:
        text = "".join(open(path).read() for path in kit)
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        path = os.path.join(folder, f"cells_{flavour}.v")
        with open(path, "w") as out:
            out.write(text)
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    failures = []

    # Chains in the netlist
    drivers, flops = read_netlist(options.netlist)
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        members, broken = trace(drivers, chain)
        if broken:
            failures.append(f"chain {chain} {broken} after {len(members)} flops")
        chains.append(members)
        on_chain.update(members)
    if on_chain != flops:
        failures.append(f"{len(flops - on_chain)} of {len(flops)} scan flops are on no chain")
    longest = max(len(members) for members in chains)

    # Shift simulation
    files = write_models(options.netlist, options.out)
    files += sorted(glob.glob(os.path.join(PROJECT, "tb/models/*.sv")))
    files += [os.path.abspath(options.netlist), os.path.join(PROJECT, "tb/scan_shift_tb.sv")]
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files + [f"+max_length={longest + 8}", f"+pattern_length={PATTERN_LENGTH}"]) + "\n")
    log_path = os.path.join(options.out, "sim.log")
    command = options.simulate.replace("{files}", file_list)
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    log = open(log_path).read()
    simulated = {int(chain): (int(length), int(wrong)) for chain, length, _, wrong, _ in RESULT.findall(log)}
    if status.returncode != 0 or "SCAN PASS" not in log:
        failures.append(f"simulation did not pass (exit {status.returncode}, log {log_path})")

    # Report
    print(f"{'chain':>5} {'clock':<9} {'netlist':>8} {'simulated':>10} {'pattern':>8}")
    for chain, members in enumerate(chains):
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        length, wrong = simulated.get(chain, (None, None))
        shown = "-" if length is None else str(length)
        pattern = "-" if wrong is None else ("ok" if wrong == 0 else f"{wrong} bad")
        print(f"{chain:>5} {clock:<9} {len(members):>8} {shown:>10} {pattern:>8}")
        if length is None:
            failures.append(f"chain {chain} has no simulated length")
        elif length != len(members):
            failures.append(f"chain {chain} shifts through {length} flops, the netlist has {len(members)}")
    print(f"{'total':>5} {'':<9} {len(on_chain):>8} {sum(length for length, _ in simulated.values()):>10}")

    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift: {verdict}, {len(chains)} chains, {len(on_chain)} of {len(flops)} scan flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

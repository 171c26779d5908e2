#!/usr/bin/env python3
"""Scan flops and lockup latches along each chain of a level's final netlist."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)")

# Hold and repair buffers sit between two links of a chain, so a link is
# searched through a few levels of buffers and inverters.
DEPTH = 12


def read_netlist(path):
    text = Path(path).read_text()
    cells, sinks = {}, {}
    for match in INSTANCE.finditer(text):
        cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(connections))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    return text, cells, sinks


def bus_bits(text, instance, port):
    block = re.search(rf"\S+ {re.escape(instance)} \((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"FAIL  no instance {instance}")
    bits = re.search(rf"\.{port}\(\{{(.*?)\}}\)", block.group(1), re.S)
    if not bits:
        sys.exit(f"FAIL  {instance} has no bus {port}")
    return [bit.strip() for bit in bits.group(1).split(",")][::-1]


def next_links(cells, sinks, net, ends):
    found, frontier, seen = [], [net], {net}
    for _ in range(DEPTH):
        following = []
        for current in frontier:
            if current in ends:
                found.append(None)
            for name, pin in sinks.get(current, []):
                cell, pins = cells[name]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(name)
                elif cell.startswith("sg13g2_dllrq") and pin == "D":
                    found.append(name)
                elif pin == "A" and REPEATER.match(cell):
                    output = pins.get("X", pins.get("Y"))
                    if output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--after", help="block whose scan_out bits start the level's own segments")
    args = parser.parse_args()

    text, cells, sinks = read_netlist(args.netlist)
    starts = bus_bits(text, args.after, "scan_out") if args.after else None

    # A chain ends at its scan_out port, or at the core side of its output pad
    totals = [0, 0]
    print("chain  flops  lockup latches")
    for chain in range(args.chains):
        port = f"scan_out[{chain}]"
        ends = {port} | {pins["c2p"] for cell, pins in cells.values() if pins.get("pad") == port and "c2p" in pins}
        net = starts[chain] if starts else f"scan_in[{chain}]"
        flops = latches = 0
        visited = set()
        while True:
            links = next_links(cells, sinks, net, ends)
            if links == [None]:
                break
            links = [link for link in links if link is not None]
            if len(links) != 1 or links[0] in visited:
                sys.exit(f"FAIL  chain {chain}: {len(links)} next links after {flops + latches} cells, at net {net}")
            name = links[0]
            visited.add(name)
            if cells[name][0].startswith("sg13g2_dllrq"):
                latches += 1
            else:
                flops += 1
            net = cells[name][1]["Q"]
        totals[0] += flops
        totals[1] += latches
        print(f"{chain:<5}  {flops:<5}  {latches}")
    print(f"total  {totals[0]:<5}  {totals[1]}")


if __name__ == "__main__":
    main()

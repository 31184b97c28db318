#!/usr/bin/env python3
# Netlist with one scan input moved

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REPEATER = re.compile(r"^\s*((?:BUF|HB|INV)\w*_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one flop left out of a scan chain")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # index the scan flops by the net on their scan input
    flops = []
    by_scan_in = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flop = {"name": match.group(2), "pins": pins, "start": match.start(3), "end": match.end(3)}
        flops.append(flop)
        by_scan_in.setdefault(pins.get("SI"), []).append(flop)
    repeated = {}
    for match in REPEATER.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        repeated.setdefault(pins.get("A"), []).append(pins.get("Y"))
    print(f"scan fault: {len(flops)} scan flops read")

    # Take the one scan flop fed from a net, through any buffers that the placement added
    def next_flop(net):
        nets = [net]
        found = []
        for reached in nets:
            found += by_scan_in.get(reached, [])
            nets += [output for output in repeated.get(reached, []) if output not in nets]
        return found[0] if len(found) == 1 else None

    # follow the chain from its port
    chain = []
    net = f"scan_in[{arguments.chain}]"
    while next_flop(net) is not None and len(chain) <= len(flops):
        chain.append(next_flop(net))
        net = chain[-1]["pins"].get("QN")
    if len(chain) < 3:
        print(f"scan fault: chain {arguments.chain} cannot be followed from its port")
        return 1
    print(f"scan fault: chain {arguments.chain} followed through {len(chain)} flops")

    # Feed the middle flop from its predecessor's scan input, which takes the predecessor out of the chain.
    middle = len(chain) // 2
    flop = chain[middle]
    skipped = chain[middle - 1]
    new_net = skipped["pins"]["SI"]
    old_net = flop["pins"]["SI"]
    connections = text[flop["start"]:flop["end"]]
    moved, count = re.subn(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", f".SI({new_net})", connections)
    if count != 1:
        print(f"scan fault: cannot find the scan input of {flop['name']}")
        return 1
    with open(arguments.out, "w") as output:
        output.write(text[:flop["start"]] + moved + text[flop["end"]:])
    print(f"scan fault: flop {middle + 1} of chain {arguments.chain} ({flop['name']}) now takes its scan input "
          f"from {new_net} instead of {old_net}, so flop {middle} ({skipped['name']}) leaves the chain")
    print(f"scan fault: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

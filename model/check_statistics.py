#!/usr/bin/env python3
"""Hold the block model's DROPS and MAX_PIVOT to their register behaviour."""

import sys

from bfe import block
from bfe import front

TAG15 = front.INVALID_BIN
FULL = front.pack_sample(-(1 << 17), -(1 << 17))


def drops(model):
    return model.read(block.ADDR_DROPS)[0]


def send_tag15(model, count):
    for _ in range(count):
        model.spectrum(TAG15, 0)


def send_snapshot(model, bin):
    for _ in range(front.NUM_MICS):
        model.spectrum(bin, FULL)


def other_addresses():
    """Every word address but DROPS and MAX_PIVOT, and unmapped ones that share their low bits."""
    addresses = [4 * word for word in range(64) if 4 * word not in (block.ADDR_DROPS, block.ADDR_MAX_PIVOT)]
    return addresses + [0x128, 0x428, 0x828, 0xC28, 0x130, 0x430, 0x830, 0xC30]


def main():
    failures = 0

    def expect(what, value, wanted):
        nonlocal failures
        passed = value == wanted
        failures += not passed
        print(f"{what}: {value:#010x}, expected {wanted:#010x} {'ok' if passed else 'FAIL'}")

    # drops of words and snapshots
    model = block.Block()
    send_tag15(model, 3)
    for _ in range(5):
        model.spectrum(4, FULL)
    send_snapshot(model, 7)
    for _ in range(front.SNAP_CAP + 2):
        send_snapshot(model, 6)
    expect("DROPS after drops", drops(model), 0x0002_0008)
    expect("DROPS read again", drops(model), 0x0002_0008)
    events = model.read(block.ADDR_EVENTS)[0]

    # writes elsewhere leave DROPS, and a write of any value clears it without touching the events
    for address in other_addresses():
        model.write(address, 0 if address == block.ADDR_EVENTS else model.read(address & 0xFFC)[0])
    expect("DROPS after writes to every other address", drops(model), 0x0002_0008)
    error = model.write(block.ADDR_DROPS, 0)
    expect("error flag of a write to DROPS", int(error), 0)
    expect("DROPS after a write of 0", drops(model), 0)
    expect("EVENTS after the clear", model.read(block.ADDR_EVENTS)[0], events)

    # counting goes on from 0
    send_tag15(model, 2)
    send_snapshot(model, 6)
    expect("DROPS counted again", drops(model), 0x0001_0002)
    model.write(block.ADDR_DROPS | 3, 0xFFFF_FFFF)
    expect("DROPS after a write to 0x02B", drops(model), 0)

    # saturated fields clear and saturate again
    for round in range(2):
        send_tag15(model, 0x10040)
        for _ in range(0x10004):
            send_snapshot(model, 6)
        expect(f"DROPS saturated, round {round}", drops(model), 0xFFFF_FFFF)
        model.write(block.ADDR_DROPS, 0x1234_5678)
        send_tag15(model, 3)
        send_snapshot(model, 6)
        send_snapshot(model, 6)
        expect(f"DROPS counted from 0 after saturation, round {round}", drops(model), 0x0002_0003)

    # MAX_PIVOT takes any write without an error, and the model keeps no pivot lengths
    error = model.write(block.ADDR_MAX_PIVOT, 0xFFFF_FFFF)
    expect("error flag of a write to MAX_PIVOT", int(error), 0)
    expect("DROPS after a write to MAX_PIVOT", drops(model), 0x0002_0003)

    print("PASS" if failures == 0 else f"FAIL ({failures} checks)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

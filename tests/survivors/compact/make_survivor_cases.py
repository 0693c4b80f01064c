#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

import make_cases as cases  # noqa: E402
from make_cases import (CONTROL, G_BASE, H_BASE, MILD, SPACING, STATUS, STEP, W_BASE,  # noqa: E402
                        Case, even, model_value, normal_start, step_word, traffic)

cases.COMMAND = "python3 tests/survivors/compact/make_survivor_cases.py"

# A core reset released in an odd slot turns the phase against the AXI clock,
# so that read handshakes end cycles of odd number and table reads wait a cycle.
ODD_RESET_SLOTS = 13


def turn_phase(case, first):
    low = even(first)
    case.reset_core(low, ODD_RESET_SLOTS)
    return len(case.epochs()) - 1


def freeze_and_status(case, epoch, slot, value):
    """CONTROL write and STATUS read presented at one edge, so the read is the first the slave allows after it."""
    start = case.start(epoch)
    slot = even(slot)
    read = case.raw("read", slot, STATUS)
    write = case.raw("write", slot, CONTROL, value)
    write.handshake = slot + 4
    write.b_timing = True
    read.handshake = write.handshake + 12
    read.after_write = True
    held = write.handshake - start + 5
    case.at(epoch, held, lambda model: model.write_register(CONTROL, value, 0xF))
    model_value(case, read, epoch, read.handshake - start + 1)
    case.free = max(case.free, read.handshake + SPACING)
    return held, read.handshake - start + 1


# CASES

def case_readback():
    # Table reads between H and W reads, so a read that is lost returns the
    # word of the read before it. Epoch 1 turns the phase.
    case = Case("readback", 26000, 41)
    normal_start(case)
    start = case.start(0)
    low = start + 11000
    traffic(case, start - 40, case.n, MILD, 20)
    epoch = turn_phase(case, low)
    entries = (3, 8, 12, 17, 21, 24, 30, 36, 41, 47)
    for number, first in ((0, 8000), (epoch, 9000)):
        c = first
        for n in entries:
            c = case.read(number, c, H_BASE)
            c = case.read(number, c, G_BASE + 4 * n)
            c = case.read(number, c, W_BASE + 4 * (n % 8))
            c = case.read(number, c, G_BASE + 4 * (n + 1))
    case.run()
    moved = sum(1 for op in case.ops if op.address >= G_BASE and op.rdata != 0x00004000)
    case.notes.append(f"{moved} of {2 * 2 * len(entries)} table reads away from unity")
    assert moved >= len(entries)
    return case


def case_fine_step(seed=40):
    # SW at 1 leaves the lane update's low bits in the rounded increment, and
    # the weights still settle. The seed gives early increments that k1's
    # lowest bit decides (seek_step_seed.py).
    case = Case("fine_step", 12000, seed)
    normal_start(case)
    start = case.start(0)
    traffic(case, start - 40, case.n, MILD, 20, rms=250.0)
    case.write(0, 300, STEP, step_word(1, 0, 6))
    c = 2000
    while start + c < case.n - 400:
        for k in range(8):
            c = case.read(0, c, W_BASE + 4 * k)
        c += 3000
    case.run()
    return case


def case_freeze_status():
    # The closest STATUS read after each freeze write, with the written bit
    # taking effect in every phase over the two epochs.
    case = Case("freeze_status", 9000, 43)
    normal_start(case)
    start = case.start(0)
    traffic(case, start - 40, case.n, MILD, 20)
    epoch = turn_phase(case, start + 4000)
    phases = set()
    for number, first in ((0, 600), (epoch, 600)):
        slot = case.start(number) + first
        for index in range(8):
            held, sample = freeze_and_status(case, number, slot + 2 * (index // 2 % 2), (index + 1) % 2)
            phases.add(held % 4)
            assert sample - held == 8
            slot += 80
    case.run()
    assert phases == {0, 1, 2, 3}, phases
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", required=True, help="folder of the cases")
    args = parser.parse_args()
    builders = {name[5:]: value for name, value in globals().items() if name.startswith("case_")}
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.names or list(builders):
        case = builders[name]()
        case.write_files(directory)
        print(f"{case.name}: {case.n} slots, {len(case.ops)} transfers", *case.notes)


if __name__ == "__main__":
    main()

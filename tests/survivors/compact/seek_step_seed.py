#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import echo_model  # noqa: E402
import make_cases  # noqa: E402
from echo_model import round_shift, saturate  # noqa: E402
from make_survivor_cases import case_fine_step  # noqa: E402


class ClearedK1(echo_model.EchoModel):
    """The model with lane 0's update product k1 = (eI - eQ)(aI + aQ) even, as mutant 24 has it."""

    def _lanes(self, c, phase):
        period = c >> 2
        if phase == 0:
            self.back_i[period & 15] = 0
            self.back_q[period & 15] = 0
        elif phase == 2:
            self.fz[(period + 1) & 63] = self.control & 1

        ei, eq = self.ee[(c - 2) & 3]
        if ei or eq:
            frozen = self.fz[period & 63]
            shift = 12 + (self.step_sizes & 0xF)
            updates = []
            for lane in range(self.lanes):
                k = 4 * lane + phase
                if k >= self.taps:
                    break
                wi = self.w_i[k]
                wq = self.w_q[k]
                anchor = (period - lane) & 15
                self.back_i[anchor] += wi * ei + wq * eq
                self.back_q[anchor] += wi * eq - wq * ei
                if not frozen:
                    ai, aq = self.anchors[lane]
                    gradient_q = eq * ai - ei * aq
                    if lane == 0 and (ei - eq) * (ai + aq) & 1:
                        gradient_q += 1
                    new_i = saturate(wi + round_shift(ei * ai + eq * aq, shift), 14)
                    new_q = saturate(wq + round_shift(gradient_q, shift), 14)
                    if new_i != wi or new_q != wq:
                        updates.append((k, new_i, new_q))
            if updates:
                self.w_pending[c + 3] = updates

        if phase == 3:
            self._finish_anchor(c, period)


def outputs(seed, model):
    make_cases.EchoModel = model
    return case_fine_step(seed).expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", type=int, nargs="+")
    args = parser.parse_args()
    for seed in args.seeds:
        differ = np.flatnonzero((outputs(seed, echo_model.EchoModel) != outputs(seed, ClearedK1)).any(axis=1))
        first = differ[0] if len(differ) else "none"
        print(f"seed {seed}: first output difference in slot {first}, {len(differ)} slots differ")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Booth multiplier survivor

Compares rtl/cr_multiplier.sv, written out bit for bit, with the mutant that holds the AND
of a digit's two low window bits at a constant, over every pair of operands. The block
derotator instantiates it with a product one bit narrower than a full one.
Usage: python3 model/booth_survivor.py [--digit N] [--stuck 0|1] [--width P_W]
"""

import argparse
import sys

A_W, B_W = 9, 10
DIGITS = (B_W + 1) // 2


def product(a, b, mask, digit_stuck=None, stuck=0):
    """Sum of the partial products as the RTL forms it, within the mask of P_W bits."""
    b_bits = b & ((1 << B_W) - 1)
    sign = (b_bits >> (B_W - 1)) & 1
    recoded = (b_bits << 1) | sum(sign << k for k in range(B_W + 1, 2 * DIGITS + 1))
    a_field = a & ((1 << (A_W + 1)) - 1)
    field = (1 << (A_W + 1)) - 1
    total = 0
    for digit in range(DIGITS):
        window = (recoded >> (2 * digit)) & 7
        if window in (1, 2, 5, 6):
            magnitude = a_field
        elif window in (3, 4):
            magnitude = (a_field << 1) & field
        else:
            magnitude = 0
        low_and = (window >> 1) & window & 1
        if digit == digit_stuck:
            low_and = stuck
        negative = (window >> 2) & ~low_and & 1
        selected = (~magnitude & field) if negative else magnitude
        top = (~selected >> A_W) & 1
        partial = ((top << A_W) | (selected & ((1 << A_W) - 1))) << (2 * digit)
        total += partial + (negative << (2 * digit)) - (1 << (A_W + 2 * digit))
    return total & mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digit", type=int, default=1)
    parser.add_argument("--stuck", type=int, choices=(0, 1), default=0)
    parser.add_argument("--width", type=int, default=A_W + B_W - 1)
    args = parser.parse_args()
    mask = (1 << args.width) - 1

    # Compare every pair of a 9-bit and a 10-bit operand
    pairs = differ = wrong = 0
    for a in range(-(1 << (A_W - 1)), 1 << (A_W - 1)):
        for b in range(-(1 << (B_W - 1)), 1 << (B_W - 1)):
            original = product(a, b, mask)
            mutant = product(a, b, mask, args.digit, args.stuck)
            pairs += 1
            differ += original != mutant
            wrong += original != (a * b) & mask
    print(f"booth_survivor: P_W {args.width}, digit {args.digit} stuck at {args.stuck}: {pairs} pairs, "
          f"{differ} differ from the RTL, {wrong} RTL products differ from a*b")
    return 1 if differ or wrong else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# PE array test vectors

import argparse
import pathlib
import random

QNAN = 0x7FC00000
ROWS = 4


def bf16_mul(a, b):
    sign = ((a ^ b) >> 15) & 1
    ea, eb = (a >> 7) & 0xFF, (b >> 7) & 0xFF
    fa, fb = a & 0x7F, b & 0x7F
    nan_a, nan_b = ea == 255 and fa != 0, eb == 255 and fb != 0
    inf_a, inf_b = ea == 255 and fa == 0, eb == 255 and fb == 0
    zero_a, zero_b = ea == 0, eb == 0
    if nan_a or nan_b or (inf_a and zero_b) or (zero_a and inf_b):
        return QNAN
    if inf_a or inf_b:
        return sign << 31 | 0x7F800000
    if zero_a or zero_b:
        return sign << 31
    significand = (0x80 | fa) * (0x80 | fb)
    exponent = ea + eb - 127
    if significand >> 15:
        exponent += 1
        fraction = (significand & 0x7FFF) << 8
    else:
        fraction = (significand & 0x3FFF) << 9
    if exponent >= 255:
        return sign << 31 | 0x7F800000
    if exponent <= 0:
        return sign << 31
    return sign << 31 | exponent << 23 | fraction


def fp32_add(x, y):
    sx, ex, fx = x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF
    sy, ey, fy = y >> 31, (y >> 23) & 0xFF, y & 0x7FFFFF
    if (ex == 255 and fx) or (ey == 255 and fy):
        return QNAN
    if ex == 255 and ey == 255:
        return x if sx == sy else QNAN
    if ex == 255:
        return x
    if ey == 255:
        return y

    # sum exactly in units of 2^-149
    mx = 0 if ex == 0 else (0x800000 | fx) << (ex - 1)
    my = 0 if ey == 0 else (0x800000 | fy) << (ey - 1)
    total = (-mx if sx else mx) + (-my if sy else my)
    if total == 0:
        return (sx & sy) << 31
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    length = magnitude.bit_length()
    exponent = length - 23
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                exponent += 1
    else:
        kept = magnitude << (24 - length)
    if exponent < 1:
        return sign << 31
    if exponent >= 255:
        return sign << 31 | 0x7F800000
    return sign << 31 | exponent << 23 | (kept & 0x7FFFFF)


def bf16_round(value):
    if (value >> 23) & 0xFF == 255 and value & 0x7FFFFF:
        return 0x7FC0
    upper, lower = value >> 16, value & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF


def bf16_operand(rng, low=100, high=150, special=True):
    pick = rng.random() if special else rng.uniform(0.065, 1.0)
    sign = rng.getrandbits(1) << 15
    if pick < 0.03:
        return sign
    if pick < 0.05:
        return sign | rng.randrange(1, 128)
    if pick < 0.06:
        return sign | 0x7F80
    if pick < 0.065:
        return sign | 0x7F80 | rng.randrange(1, 128)
    if pick < 0.08:
        return sign | rng.choice([1, 2, 3, 252, 253, 254]) << 7 | rng.getrandbits(7)
    return sign | rng.randrange(low, high) << 7 | rng.getrandbits(7)


def fp32_operand(rng, near=None):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if near is not None and pick < 0.6:
        exponent = min(254, max(1, ((near >> 23) & 0xFF) + rng.randrange(-26, 27)))
        fraction = rng.choice([near & 0x7FFFFF, rng.getrandbits(23), 0, 0x7FFFFF])
        if rng.random() < 0.3:
            fraction = (near & 0x7FFFFF) ^ (1 << rng.randrange(23))
        return rng.choice([sign, (near ^ 1 << 31) & 1 << 31]) | exponent << 23 | fraction
    if pick < 0.05:
        return sign
    if pick < 0.08:
        return sign | 0x7F800000
    if pick < 0.09:
        return QNAN
    if pick < 0.15:
        return sign | rng.choice([1, 2, 3, 252, 253, 254]) << 23 | rng.getrandbits(23)
    return sign | rng.randrange(1, 255) << 23 | rng.getrandbits(23)


def add_pairs(rng, count):
    pairs = []
    for _ in range(count):
        x = fp32_operand(rng)
        pairs.append((x, fp32_operand(rng, x)))

    # add exact ties above even and odd neighbours
    for _ in range(count // 8):
        exponent = rng.randrange(30, 254)
        x = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        gap = rng.randrange(24, 26)
        y = rng.getrandbits(1) << 31 | (exponent - gap) << 23 | rng.choice([0, 0, 1 << 22, rng.getrandbits(23)])
        pairs.append((x, y))

    # add cancellations and results below 2^-126
    for _ in range(count // 8):
        exponent = rng.choice([1, 2, 3, rng.randrange(1, 255)])
        x = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        y = (x ^ 1 << 31) + rng.choice([0, 0, 1, -1, rng.randrange(-300, 300)])
        if (y >> 23) & 0xFF in (0, 255):
            y = x ^ 1 << 31
        pairs.append((x, y))

    # cover the alignment distances around the near and far paths
    for _ in range(count // 4):
        exponent = rng.randrange(1, 255)
        fraction = rng.choice([rng.getrandbits(23), 0x7FFFFF, 0, 1, 0x400000])
        x = rng.getrandbits(1) << 31 | exponent << 23 | fraction
        distance = rng.choice([0, 0, 1, 1, 2, 3, 4, 22, 23, 24, 25, 26, 27, 28, 31, 32, 33, rng.randrange(0, 60)])
        other = min(254, max(1, exponent - distance))
        fraction = rng.choice([rng.getrandbits(23), 0x7FFFFF, 0, 1, fraction, fraction ^ 1])
        y = rng.getrandbits(1) << 31 | other << 23 | fraction
        pairs.append((x, y) if rng.random() < 0.5 else (y, x))

    # add fixed corner cases
    for x, y in [(0, 0), (0, 1 << 31), (1 << 31, 0), (1 << 31, 1 << 31),
                 (0x7F800000, 0xFF800000), (0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, 0x73800000),
                 (0x00800000, 0x80800001), (0x00C00000, 0x80800000)]:
        pairs.append((x, y))
    return pairs


def block_operands(rng, style):
    if style == "tiny":
        return bf16_operand(rng, 55, 72, False)
    if style == "huge":
        return bf16_operand(rng, 185, 192, False) & 0x7FFF
    if style == "clean":
        return rng.getrandbits(1) << 15 | rng.randrange(115, 140) << 7 | rng.getrandbits(7)
    return bf16_operand(rng)


def array_program(rng, blocks):
    cycles = []
    expected = []
    styles = ["clean", "mixed", "tiny", "huge", "cancel", "flush"]
    for index in range(blocks):
        style = styles[index % len(styles)]
        steps = rng.randrange(32, 41)
        rows = [[block_operands(rng, style) for _ in range(ROWS)] for _ in range(steps)]
        cols = [[block_operands(rng, style) for _ in range(4)] for _ in range(steps)]
        enables = [[rng.random() < (0.6 if style == "flush" else 0.85) for _ in range(ROWS)] for _ in range(steps)]
        if style == "flush":
            # Repeat x, -1.5 x and a zero term with x just above 2^-126. The sum flushes to a signed
            # zero, which the skipped steps that follow must keep.
            steps -= steps % 3
            rows, enables = rows[:steps], enables[:steps]
            tiny = [rng.getrandbits(1) << 15 | 0x80 | rng.getrandbits(7) for _ in range(4)]
            cols = [tiny for _ in range(steps)]
            for step in range(steps):
                for row in range(ROWS):
                    sign = rng.getrandbits(1) << 15
                    rows[step][row] = [sign | 0x3F80, (rows[step - 1][row] ^ 0x8000) & 0x8000 | 0x3FC0, sign][step % 3]
                    enables[step][row] = step % 3 < 2 or rng.random() < 0.5
        if style == "cancel":
            for step in range(1, steps, 2):
                rows[step] = [value ^ 0x8000 for value in rows[step - 1]]
                cols[step] = list(cols[step - 1])
                enables[step] = list(enables[step - 1])
        if index % 3 == 1:
            enables[0] = [False] * ROWS
        if index % 4 == 2:
            enables[-1] = [False] * ROWS

        results = []
        for row in range(ROWS):
            for column in range(4):
                total = 0
                for step in range(steps):
                    if enables[step][row]:
                        total = fp32_add(total, bf16_mul(rows[step][row], cols[step][column]))
                results.append(total)
        expected.extend(results)

        for step in range(steps):
            for phase in range(2):
                word = 1 << 103 | phase << 102
                word |= (step == 0) << 101 | (step == steps - 1) << 100
                word |= sum(enables[step][row] << row for row in range(ROWS)) << 96
                word |= sum(rows[step][row] << 32 + 16 * row for row in range(ROWS))
                word |= cols[step][phase] | cols[step][2 + phase] << 16
                cycles.append(word)

        # add idle cycles with garbage on the inputs
        for _ in range(rng.choice([0, 0, 1, 2, 3, 7, 30])):
            cycles.append(rng.getrandbits(103))
    for _ in range(4):
        cycles.append(0)
    return cycles, expected


def write(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--blocks", type=int, default=18)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    options.out.mkdir(parents=True, exist_ok=True)

    # write multiplier vectors
    mul = [(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(options.count)]
    mul += [(bf16_operand(rng, 1, 255), bf16_operand(rng, 1, 255)) for _ in range(options.count)]
    write(options.out / "mul.hex", [a << 48 | b << 32 | bf16_mul(a, b) for a, b in mul], 16)
    print(f"mul: {len(mul)} vectors")

    # write adder vectors
    add = add_pairs(rng, options.count)
    write(options.out / "add.hex", [x << 64 | y << 32 | fp32_add(x, y) for x, y in add], 24)
    print(f"add: {len(add)} vectors")

    # write rounding vectors
    values = [rng.getrandbits(32) for _ in range(options.count // 4)]
    values += [rng.getrandbits(16) << 16 | rng.choice([0x8000, 0x7FFF, 0x8001, 0]) for _ in range(options.count // 4)]
    values += [0x7F7F8000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0x7F800001, 0xFFC00000, 0x80000000, 0x00008000, 0x00018000]
    write(options.out / "round.hex", [value << 16 | bf16_round(value) for value in values], 12)
    print(f"round: {len(values)} vectors")

    # write array program and results
    cycles, expected = array_program(rng, options.blocks)
    write(options.out / "array_in.hex", cycles, 26)
    write(options.out / "array_out.hex", expected, 8)
    print(f"array: {options.blocks} blocks in {len(cycles)} cycles")

    write(options.out / "counts.hex", [len(mul), len(add), len(values), len(cycles), options.blocks], 8)


if __name__ == "__main__":
    main()

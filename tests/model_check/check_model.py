#!/usr/bin/env python3
"""Checks the reference model's arithmetic against numpy float32 and exact integer arithmetic."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

FP32_NAN = 0x7FC00000
OP_ADD, OP_MUL, OP_SUM, OP_BF16, OP_FIT, OP_PRODUCT = 1, 2, 3, 4, 5, 6


# numpy float32 with the specification's exceptions

def bits_to_f32(bits):
    return np.array(bits, dtype=np.uint32).view(np.float32)


def f32_to_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def flush(values):
    """Subnormal to zero of the same sign, any NaN to the canonical one."""
    bits = f32_to_bits(values).copy()
    exponent = (bits >> 23) & 0xFF
    bits = np.where(exponent == 0, bits & 0x80000000, bits)
    nan = (exponent == 0xFF) & ((bits & 0x7FFFFF) != 0)
    bits = np.where(nan, FP32_NAN, bits).astype(np.uint32)
    return bits.view(np.float32)


def add(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) + flush(b))


def mul(a, b):
    with np.errstate(all="ignore"):
        return flush(flush(a) * flush(b))


def negate(values):
    bits = f32_to_bits(values) ^ np.uint32(0x80000000)
    nan = ((bits >> 23) & 0xFF == 0xFF) & ((bits & 0x7FFFFF) != 0)
    return np.where(nan, FP32_NAN, bits).astype(np.uint32).view(np.float32)


def sum_to_f32(sums, nans):
    with np.errstate(all="ignore"):
        values = (np.asarray(sums, dtype=np.float64) * 2.0 ** -18).astype(np.float32)
    bits = np.where(nans, FP32_NAN, f32_to_bits(values)).astype(np.uint32)
    return bits.view(np.float32)


def bf16(bits_in):
    """Round to nearest even by comparing exact distances to the two neighbours."""
    out = []
    for bits in bits_in:
        bits = int(bits)
        if (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF:
            out.append(0x7FC0)
            continue
        sign = bits >> 31
        magnitude = bits & 0x7FFFFFFF
        low = magnitude & 0xFFFF0000
        value = float(bits_to_f32([magnitude])[0])
        low_value = float(bits_to_f32([low])[0])
        if low == 0x7F800000:
            out.append((sign << 15) | 0x7F80)
            continue
        exponent = (low >> 23) & 0xFF
        unit = 2.0 ** (max(exponent, 1) - 127 - 7)
        high_value = low_value + unit
        if value - low_value < high_value - value:
            result = low
        elif value - low_value > high_value - value:
            result = low + 0x10000
        else:
            result = low if ((low >> 16) & 1) == 0 else low + 0x10000
        out.append((sign << 15) | (result >> 16))
    return out


def read_fit(path):
    text = Path(path).read_text()
    fit = {}
    for name in ("LOSS_A", "LOSS_B", "LOSS_C", "SIGMOID_A", "SIGMOID_B", "SIGMOID_C"):
        match = re.search(name + r"\s*\[\s*32\s*\]\s*=\s*'\{([^}]*)\}", text)
        if not match:
            sys.exit(f"no {name} in {path}")
        values = [int(h, 16) for h in re.findall(r"'h([0-9a-fA-F_]+)", match.group(1).replace("_", ""))]
        if len(values) != 32:
            sys.exit(f"{name} has {len(values)} values")
        fit[name] = bits_to_f32(values)
    return fit


def loss_fit(u_bits, fit):
    losses, sigmoids = [], []
    for bits in u_bits:
        # u always comes out of an FP32 operation, so it is never subnormal
        u = flush(bits_to_f32([bits]))
        if np.isnan(u[0]):
            losses.append(FP32_NAN)
            sigmoids.append(FP32_NAN)
        elif u[0] < -16:
            losses.append(int(f32_to_bits(negate(u))[0]))
            sigmoids.append(0x3F800000)
        elif u[0] >= 16:
            losses.append(0)
            sigmoids.append(0)
        else:
            k = int(np.floor(np.float64(u[0]))) + 16
            loss = add(mul(add(mul(fit["LOSS_A"][k:k + 1], u), fit["LOSS_B"][k:k + 1]), u), fit["LOSS_C"][k:k + 1])
            sigmoid = add(mul(add(mul(fit["SIGMOID_A"][k:k + 1], u), fit["SIGMOID_B"][k:k + 1]), u),
                          fit["SIGMOID_C"][k:k + 1])
            losses.append(int(f32_to_bits(loss)[0]))
            sigmoids.append(int(f32_to_bits(sigmoid)[0]))
    return losses, sigmoids


def e4m3_units(code):
    """Signed value in units of 2^-9 and the NaN flag."""
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    significand = mantissa if exponent == 0 else 8 + mantissa
    value = significand << (max(exponent, 1) - 1)
    return (-value if code & 0x80 else value), (code & 0x7F) == 0x7F


# Operands

def edge_operands():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x007FFFFF, 0x00800000, 0x80800000,
              0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
              0x7F800001, 0xFFFFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x33800000,
              0x33800001, 0x34000000, 0x4B800000, 0x4B7FFFFF, 0x1F800000, 0x1F7FFFFF, 0x20000000,
              0x5F800000, 0x5F7FFFFF, 0x41800000, 0xC1800000, 0xC17FFFFF, 0x417FFFFF, 0x40490FDB]
    return [v for v in values]


def random_operands(rng, count):
    anything = rng.integers(0, 1 << 32, count, dtype=np.uint64)
    near = rng.integers(0, 1 << 32, count, dtype=np.uint64)
    # Exponents close to each other, for cancellation and ties
    exponent = rng.integers(100, 160, count, dtype=np.uint64)
    near = (near & np.uint64(0x807FFFFF)) | (exponent << np.uint64(23))
    # Exponents near the ends of the range
    extreme = rng.integers(0, 1 << 32, count, dtype=np.uint64)
    extreme_exponent = rng.choice(np.array([0, 1, 2, 3, 60, 61, 62, 63, 64, 65, 66, 190, 191, 192, 252, 253, 254,
                                            255], dtype=np.uint64), count)
    extreme = (extreme & np.uint64(0x807FFFFF)) | (extreme_exponent << np.uint64(23))
    return [int(x) for x in anything], [int(x) for x in near], [int(x) for x in extreme]


def tie_cases(rng, count):
    """Pairs whose exact sum or product sits on or next to a rounding tie."""
    pairs = []
    for _ in range(count):
        a = int(rng.integers(0x00800000, 0x7F000000))
        exponent_a = (a >> 23) & 0xFF
        shift = int(rng.integers(20, 28))
        exponent_b = max(exponent_a - shift, 1)
        b = (int(rng.integers(0, 2)) << 31) | (exponent_b << 23) | int(rng.choice([0, 1, 0x400000, 0x7FFFFF]))
        pairs.append((a, b))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--fit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--text-rows", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40000)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    fit = read_fit(args.fit)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Vectors
    vectors = []
    edges = edge_operands()
    anything, near, extreme = random_operands(rng, args.count)
    pools = [anything, near, extreme]
    pairs = [(a, b) for a in edges for b in edges]
    for pool_a in pools:
        for pool_b in pools:
            pairs += list(zip(pool_a[: args.count // 3], reversed(pool_b[: args.count // 3])))
    pairs += tie_cases(rng, args.count // 4)
    pairs += [(a, (a ^ 0x80000000) + int(d)) for a, d in zip(near[:2000], rng.integers(0, 4, 2000))]
    for a, b in pairs:
        vectors.append((OP_ADD, a, b & 0xFFFFFFFF))
        vectors.append((OP_MUL, a, b & 0xFFFFFFFF))

    sums = [0, 1, -1, (1 << 45) - 1, -(1 << 45), (1 << 47) - 1, -(1 << 47) + 1, 1 << 24, (1 << 24) + 1,
            (1 << 25) + 3, (1 << 25) + 1, (1 << 26) + 2, 0x7FFFFF800000]
    sums += [int(x) for x in rng.integers(-(1 << 47) + 1, 1 << 47, args.count // 4)]
    sums += [int(x) >> int(s) for x, s in zip(rng.integers(-(1 << 47) + 1, 1 << 47, args.count // 4),
                                               rng.integers(0, 47, args.count // 4))]
    sum_nans = [0] * len(sums)
    sums += [5, -7]
    sum_nans += [1, 1]
    for s, nan in zip(sums, sum_nans):
        raw = s & ((1 << 48) - 1)
        vectors.append((OP_SUM, (nan << 16) | (raw >> 32), raw & 0xFFFFFFFF))

    bf16_inputs = edges + anything[: args.count // 2] + [(x & 0xFFFF0000) | 0x8000 for x in anything[:3000]]
    bf16_inputs += [(x & 0xFFFF0000) | 0x7FFF for x in anything[:1000]] + [0x7F7FFFFF, 0x7F7F8000, 0xFF7F8000]
    for x in bf16_inputs:
        vectors.append((OP_BF16, x, 0))

    fit_inputs = list(edges)
    fit_inputs += [int(x) for x in f32_to_bits(rng.uniform(-20, 20, args.count // 2).astype(np.float32))]
    edges_u = np.arange(-17, 18, dtype=np.float32)
    fit_inputs += [int(x) for x in f32_to_bits(edges_u)]
    fit_inputs += [int(x) for x in f32_to_bits(np.nextafter(edges_u, np.float32(-np.inf)))]
    fit_inputs += [int(x) for x in f32_to_bits(np.nextafter(edges_u, np.float32(np.inf)))]
    fit_inputs += [0x80000000, 0xFF800000, 0x7F800000, 0xFFC00000]
    for x in fit_inputs:
        vectors.append((OP_FIT, x, 0))

    for a in range(256):
        for b in range(256):
            vectors.append((OP_PRODUCT, a, b))

    vector_file = work / "vectors.hex"
    vector_file.write_text("".join(f"{op:02x}{a:08x}{b:08x}\n" for op, a, b in vectors))

    # Block: random image and text with a few NaN rows and extreme elements
    dim = 64
    image = rng.integers(0, 256, (64, 512), dtype=np.int64)
    text = rng.integers(0, 256, (64, 512), dtype=np.int64)
    image[5, 3] = 0x7F
    text[9, 60] = 0xFF
    text[10, :dim] = 0x7E
    image[11, :dim] = 0xFE
    image[12, :dim] = 0
    block_file = work / "block.hex"
    block_file.write_text("".join(f"{int(x):02x}\n" for x in np.concatenate([image.ravel(), text.ravel()])))
    block_id, own_block, temperature, bias = 7, 7, 0x3DCCCCCD, 0xBF000000

    result = subprocess.run(
        [args.binary, f"+vectors={vector_file}", f"+count={len(vectors)}", f"+block={block_file}", f"+dim={dim}",
         f"+id={block_id}", f"+own={own_block}", f"+temperature={temperature:08x}", f"+bias={bias:08x}"],
        capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"model run failed: {result.stderr[-2000:]}")
    results = {}
    beats = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "R":
            results[int(fields[1])] = [int(f, 16) for f in fields[2:]]
        elif fields and fields[0] == "B":
            beats[int(fields[1])] = int(fields[2], 16)

    # Expected values
    failures = 0
    checked = {OP_ADD: 0, OP_MUL: 0, OP_SUM: 0, OP_BF16: 0, OP_FIT: 0, OP_PRODUCT: 0}

    def show(value):
        return "missing" if value is None else " ".join(f"{v:08x}" for v in (value if isinstance(value, list) else [value]))

    def report(kind, detail):
        nonlocal failures
        failures += 1
        if failures <= 20:
            print(f"MISMATCH {kind}: {detail}")

    ops = np.array([v[0] for v in vectors])
    a_all = np.array([v[1] for v in vectors], dtype=np.uint64)
    b_all = np.array([v[2] for v in vectors], dtype=np.uint64)
    for op, function in ((OP_ADD, add), (OP_MUL, mul)):
        index = np.nonzero(ops == op)[0]
        expected = f32_to_bits(function(bits_to_f32(a_all[index].astype(np.uint32)),
                                        bits_to_f32(b_all[index].astype(np.uint32))))
        for i, e in zip(index, expected):
            checked[op] += 1
            got = results.get(int(i), [None])[0]
            if got != int(e):
                report("add" if op == OP_ADD else "mul",
                       f"{int(a_all[i]):08x} {int(b_all[i]):08x} model {show(got)} numpy {int(e):08x}")

    index = np.nonzero(ops == OP_SUM)[0]
    for i, s, nan in zip(index, sums, sum_nans):
        checked[OP_SUM] += 1
        expected = int(f32_to_bits(sum_to_f32([s], [nan]))[0])
        got = results.get(int(i), [None])[0]
        if got != expected:
            report("sum", f"{s} nan {nan} model {show(got)} numpy {expected:08x}")

    index = np.nonzero(ops == OP_BF16)[0]
    for i, e in zip(index, bf16(bf16_inputs)):
        checked[OP_BF16] += 1
        got = results.get(int(i), [None])[0]
        if got != e:
            report("bf16", f"{int(a_all[i]):08x} model {show(got)} expected {e:04x}")

    index = np.nonzero(ops == OP_FIT)[0]
    losses, sigmoids = loss_fit(fit_inputs, fit)
    for i, loss, sigmoid in zip(index, losses, sigmoids):
        checked[OP_FIT] += 1
        got = results.get(int(i), [None, None])
        if got != [loss, sigmoid]:
            report("fit", f"u {int(a_all[i]):08x} model {show(got)} numpy {loss:08x} {sigmoid:08x}")

    index = np.nonzero(ops == OP_PRODUCT)[0]
    for i in index:
        checked[OP_PRODUCT] += 1
        value_a, _ = e4m3_units(int(a_all[i]))
        value_b, _ = e4m3_units(int(b_all[i]))
        expected = (value_a * value_b) & ((1 << 48) - 1)
        got = results.get(int(i), [None])[0]
        if got != expected:
            report("product", f"{int(a_all[i]):02x} {int(b_all[i]):02x} model {show(got)} expected {expected:012x}")

    # Result packet
    table = np.zeros((256, 256), dtype=np.int64)
    nan_code = np.zeros(256, dtype=bool)
    for code in range(256):
        nan_code[code] = e4m3_units(code)[1]
        for other in range(256):
            table[code, other] = e4m3_units(code)[0] * e4m3_units(other)[0]
    sums_block = table[image[:, None, :dim], text[None, :, :dim]].sum(axis=2)
    nans_block = nan_code[image[:, :dim]].any(axis=1)[:, None] | nan_code[text[:, :dim]].any(axis=1)[None, :]
    text_rows = args.text_rows
    groups = (64 + text_rows - 1) // text_rows
    t = bits_to_f32([temperature])
    b = bits_to_f32([bias])
    partial = {name: [np.zeros(1, dtype=np.float32) for _ in range(4)] for name in ("loss", "tg", "bg")}
    derivatives = []
    block_nan = False
    n = 0
    for g in range(2):
        for j in range(groups):
            for k in range(8):
                for unit in range(4 * text_rows):
                    i = 32 * g + 4 * k + unit // text_rows
                    row = text_rows * j + unit % text_rows
                    if row >= 64:
                        continue
                    block_nan |= bool(nans_block[i, row])
                    positive = block_id == own_block and i == row
                    s = sum_to_f32([sums_block[i, row]], [nans_block[i, row]])
                    logit = add(mul(t, s), b)
                    u = logit if positive else negate(logit)
                    loss, sigmoid = loss_fit([int(f32_to_bits(u)[0])], fit)
                    d = bits_to_f32([sigmoid[0]])
                    d = negate(d) if positive else d
                    derivatives.append(bf16([int(f32_to_bits(d)[0])])[0])
                    partial["loss"][n % 4] = add(partial["loss"][n % 4], bits_to_f32([loss[0]]))
                    partial["tg"][n % 4] = add(partial["tg"][n % 4], mul(d, s))
                    partial["bg"][n % 4] = add(partial["bg"][n % 4], d)
                    n += 1
    expected_beats = []
    for beat in range(512):
        value = 0
        for e in range(8):
            value |= derivatives[8 * beat + e] << (16 * e)
        expected_beats.append(value)
    totals = [int(f32_to_bits(add(add(p[0], p[1]), add(p[2], p[3])))[0]) for p in
              (partial["loss"], partial["tg"], partial["bg"])]
    expected_beats.append((0x81 << 120) | (int(block_nan) << 104) | (block_id << 96) | (totals[2] << 64)
                          | (totals[1] << 32) | totals[0])
    for beat in range(513):
        if beats.get(beat) != expected_beats[beat]:
            got = beats.get(beat)
            report("packet", f"beat {beat} model {got if got is None else f'{got:032x}'} "
                             f"python {expected_beats[beat]:032x}")

    summary = ", ".join(f"{name} {checked[op]}" for name, op in
                        (("add", OP_ADD), ("mul", OP_MUL), ("sum", OP_SUM), ("bf16", OP_BF16), ("fit", OP_FIT),
                         ("product", OP_PRODUCT)))
    print(f"checked {summary}, result packet 513 beats")
    if failures:
        print(f"MODEL CHECK FAIL: {failures} mismatches")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

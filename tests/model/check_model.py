#!/usr/bin/env python3
import argparse
import itertools
import math
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "model" / "model_check_tb.sv"

TABLE_MAGNITUDES = [0, 31, 59, 81, 97, 109, 116, 120, 123, 125, 126, 127, 127]
MEAN_SCALE = [23170, 10362, 5056, 2513]
VAR_SCALE = [32768, 6554, 1560, 386]


class ParseError(Exception):
    pass


# REFERENCE ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rha(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) // (1 << shift)
    return -((-value + half) // (1 << shift))


def tanh_soft(code):
    scaled = 128 * math.tanh(abs(code) / 4)
    whole = int(scaled)
    rounded = whole + 1 if scaled - whole >= 0.5 else whole
    magnitude = min(127, rounded)
    return -magnitude if code < 0 else magnitude


def axis(order, bits):
    """Mean amplitude A and variance V of one axis, both scaled by 128."""
    first, second = 128, 128
    steps = [(2 << s, bits[order - s]) for s in range(order)]
    for c, t in steps:
        first, second = (128 * c - (t * first) // 128,
                         128 * c * c - (2 * c * t * first) // 128 + second)
    amplitude = (bits[0] * first) // 128
    return amplitude, max(0, second - (amplitude * amplitude) // 128)


def layer_symbol(order, soft_bits):
    amp_i, var_i = axis(order, soft_bits[0::2])
    amp_q, var_q = axis(order, soft_bits[1::2])
    mean_i = (amp_i * MEAN_SCALE[order] + 2048) // 4096
    mean_q = (amp_q * MEAN_SCALE[order] + 2048) // 4096
    variance = min(255, ((var_i + var_q) * VAR_SCALE[order] + 32768) // 65536)
    return mean_i, mean_q, variance


def map_soft(llr, mod):
    word = 0
    for layer in range(4):
        order = (mod >> (2 * layer)) & 3
        codes = [to_signed(llr >> (48 * layer + 6 * b), 6) for b in range(8)]
        mean_i, mean_q, variance = layer_symbol(order, [tanh_soft(c) for c in codes])
        field = (mean_i & 0xFFF) | (mean_q & 0xFFF) << 12 | variance << 24
        word |= field << (32 * layer)
    return word


def unpack_soft(word):
    layers = []
    for layer in range(4):
        field = word >> (32 * layer)
        layers.append(((to_signed(field, 12), to_signed(field >> 12, 12)), (field >> 24) & 0xFF))
    return layers


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def element_slots(smp, chn, soft, weights, limits):
    symbols = unpack_soft(soft)
    residuals = []
    for a in range(4):
        sample = (to_signed(smp >> (24 * a), 12), to_signed(smp >> (24 * a + 12), 12))
        rebuilt = [0, 0]
        for layer in range(4):
            k = 4 * a + layer
            gain = (to_signed(chn >> (24 * k), 12), to_signed(chn >> (24 * k + 12), 12))
            product = cmul(gain, symbols[layer][0])
            rebuilt[0] += product[0]
            rebuilt[1] += product[1]
        diff = (sample[0] * 1024 - rebuilt[0], sample[1] * 1024 - rebuilt[1])
        limits["residual_sum"] = max(limits["residual_sum"], abs(diff[0]), abs(diff[1]))
        residuals.append(tuple(max(-8192, min(8191, rha(d, 9))) for d in diff))
        for d in diff:
            limits["unsaturated" if -8192 <= rha(d, 9) <= 8191 else "saturated"] += 1
            if d % 512 == 256:
                limits["negative ties" if d < 0 else "positive ties"] += 1

    var_sum = sum(v for _, v in symbols)
    limits["var_sum"] = max(limits["var_sum"], var_sum)
    weight = weights[min(31, var_sum // 16)]

    terms = [cmul(residuals[i], conj(residuals[i]))[0] for i in range(4)]
    for i, j in itertools.combinations(range(4), 2):
        terms.extend(cmul(residuals[i], conj(residuals[j])))
    weighted = [rha(p * weight, 7) for p in terms]
    limits["negative ties"] += sum(1 for p in terms if p * weight < 0 and p * weight % 128 == 64)
    limits["term"] = max([limits["term"]] + [abs(v) for v in weighted])
    return weighted + [weight, 1]


def pack_beats(sums, seq, err):
    beats = []
    for n in range(6):
        beat = err << 127 | n << 124 | seq << 120
        for k in range(3):
            beat |= (sums[3 * n + k] & ((1 << 40) - 1)) << (40 * k)
        beats.append(beat)
    return beats


# SIMULATION

def run_model(model, work, seed, bundles):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise ParseError("verilator not found on PATH")
    work.mkdir(parents=True, exist_ok=True)
    build = subprocess.run(
        [verilator, "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", "model_check_tb",
         "-Mdir", str(work / "obj"), "-o", "model_check", str(model), str(BENCH)],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise ParseError(f"verilator build failed, see {work / 'build.log'}")
    sim = subprocess.run([str(work / "obj" / "model_check"), f"+seed={seed}", f"+bundles={bundles}"],
                         capture_output=True, text=True, timeout=300)
    (work / "sim.log").write_text(sim.stdout + sim.stderr)
    if sim.returncode != 0:
        raise ParseError(f"simulation exited with {sim.returncode}, see {work / 'sim.log'}")
    return sim.stdout.splitlines()


def read_lines(lines):
    body = []
    inside = False
    finished = None
    for line in lines:
        if line == "BEGIN":
            inside = True
        elif line.startswith("END "):
            finished = [int(v) for v in line.split()[1:]]
            inside = False
        elif inside:
            body.append(line.split())
        elif not line.startswith("- "):
            raise ParseError(f"unexpected line outside the record: {line!r}")
    if finished is None or len(finished) != 2:
        raise ParseError("no END line, the simulation did not finish")
    return body, finished


# CHECKS

class Tally:
    def __init__(self):
        self.counts = {}
        self.shown = 0

    def record(self, group, ok, detail):
        passed, failed = self.counts.get(group, (0, 0))
        self.counts[group] = (passed + ok, failed + (not ok))
        if not ok and self.shown < 20:
            print(f"FAIL {group}: {detail}")
            self.shown += 1

    def totals(self):
        return (sum(p for p, _ in self.counts.values()), sum(f for _, f in self.counts.values()))


def check_record(body, finished, tally):
    limits = {"residual_sum": 0, "var_sum": 0, "term": 0, "bundle_sum": 0,
              "saturated": 0, "unsaturated": 0, "positive ties": 0, "negative ties": 0}
    tanh_seen = 0
    weights = {}
    pending = {}
    elements = 0
    bundles = 0
    for fields in body:
        tag = fields[0]
        if tag == "R" and len(fields) == 2:
            packed = int(fields[1], 16)
            got = [(packed >> (8 * i)) & 0xFF for i in range(32)]
            tally.record("reset weights", got == [128 - 4 * i for i in range(32)], f"{got}")
        elif tag == "T" and len(fields) == 3:
            code, got = int(fields[1]), int(fields[2])
            tanh_seen += 1
            tally.record("tanh table, formula", got == tanh_soft(code), f"L={code} model {got} reference {tanh_soft(code)}")
            expected = TABLE_MAGNITUDES[min(abs(code), 12)]
            expected = -expected if code < 0 else expected
            tally.record("tanh table, tabulated", got == expected, f"L={code} model {got} table {expected}")
        elif tag == "X" and len(fields) == 5:
            check_example(fields[1], int(fields[2], 16), int(fields[3], 16), int(fields[4], 16), tally)
        elif tag == "W" and len(fields) == 3:
            packed = int(fields[2], 16)
            weights[int(fields[1])] = [(packed >> (8 * i)) & 0xFF for i in range(32)]
            pending[int(fields[1])] = [0] * 18
        elif tag == "E" and len(fields) == 25:
            bundle = int(fields[1])
            smp, chn, llr, mod, soft = (int(v, 16) for v in fields[2:7])
            got_slots = [to_signed(int(v, 16), 40) for v in fields[7:]]
            want_soft = map_soft(llr, mod)
            tally.record("soft-symbol word", soft == want_soft,
                         f"bundle {bundle} llr {llr:048x} mod {mod:02x} model {soft:032x} reference {want_soft:032x}")
            want_slots = element_slots(smp, chn, want_soft, weights[bundle], limits)
            tally.record("element slots", got_slots == want_slots,
                         f"bundle {bundle} element {elements} model {got_slots} reference {want_slots}")
            pending[bundle] = [s + v for s, v in zip(pending[bundle], want_slots)]
            elements += 1
        elif tag == "B" and len(fields) == 10:
            bundle, seq, err = (int(v) for v in fields[1:4])
            sums = pending.pop(bundle)
            limits["bundle_sum"] = max([limits["bundle_sum"]] + [abs(s) for s in sums])
            got = [int(v, 16) for v in fields[4:]]
            want = pack_beats(sums, seq, err)
            tally.record("bundle beats", got == want, f"bundle {bundle}")
            bundles += 1
        else:
            raise ParseError(f"unparsed record line: {' '.join(fields)!r}")

    if tanh_seen != 64 or [bundles, elements] != finished or pending:
        raise ParseError(f"incomplete record: {tanh_seen} table entries, {bundles} bundles and {elements} "
                         f"elements read, END reports {finished}, {len(pending)} bundles open")
    return limits, elements


def check_example(name, llr, mod, soft, tally):
    layers = [((soft >> (32 * l)) & 0xFFFFFFFF) for l in range(4)]
    mean_i = [to_signed(f, 12) for f in layers]
    mean_q = [to_signed(f >> 12, 12) for f in layers]
    variance = [f >> 24 for f in layers]
    tally.record("soft-symbol word", soft == map_soft(llr, mod), f"example {name} mod {mod:02x}")
    if name == "zero":
        ok = mean_i == [0] * 4 and mean_q == [0] * 4 and variance == [128] * 4
        tally.record("specification examples", ok,
                     f"all LLRs 0, mod {mod:02x}: mean I {mean_i}, mean Q {mean_q}, variance {variance}")
    elif name == "all_positive":
        tally.record("specification examples", mean_i == [391] * 4,
                     f"every soft bit +127 on 256-QAM: mean I {mean_i}, expected 391")
    elif name == "outer":
        tally.record("specification examples", mean_i == [1163] * 4,
                     f"t0 = +127, t2 = t4 = t6 = -127 on 256-QAM: mean I {mean_i}, expected 1163")
    else:
        raise ParseError(f"unknown example {name}")


def check_ranges(limits, tally):
    """Field widths that the specification states, from the run and from a sweep of every table value."""
    values = sorted({tanh_soft(c) for c in range(-32, 32)})
    widest_mean = 0
    widest_var = 0
    for order in range(4):
        for bits in itertools.product(values, repeat=order + 1):
            axis_bits = list(bits) + [0] * (3 - order)
            amplitude, variance = axis(order, axis_bits)
            widest_mean = max(widest_mean, abs((amplitude * MEAN_SCALE[order] + 2048) // 4096))
            widest_var = max(widest_var, variance)
    print(f"sweep: largest |mean| {widest_mean}, largest axis variance {widest_var} (scaled by 128)")
    tally.record("field widths", widest_mean < 2048, f"mean needs more than 12 bits: {widest_mean}")

    bound = 2048 * 1024 + 4 * 2 * 2048 * widest_mean
    tally.record("field widths", bound < 1 << 27, f"D bound {bound} needs more than 28 bits")
    tally.record("field widths", limits["residual_sum"] <= bound, f"D {limits['residual_sum']} above bound {bound}")
    tally.record("field widths", limits["var_sum"] < 1 << 10, f"variance sum {limits['var_sum']}")

    largest_term = rha(2 * 8192 * 8192 * 255, 7)
    tally.record("field widths", largest_term < 1 << 29, f"term bound {largest_term} needs more than 30 bits")
    tally.record("field widths", 128 * largest_term < 1 << 35, f"bundle bound {128 * largest_term} reaches 2^35")
    tally.record("field widths", limits["bundle_sum"] < 1 << 35, f"bundle sum {limits['bundle_sum']}")
    print(f"run: largest |D| {limits['residual_sum']}, variance sum {limits['var_sum']}, "
          f"|term| {limits['term']}, |bundle sum| {limits['bundle_sum']} (bound {128 * largest_term})")
    print(f"run: residual components {limits['saturated']} saturated, {limits['unsaturated']} not, "
          f"rounding ties {limits['positive ties']} positive, {limits['negative ties']} negative")


def main():
    parser = argparse.ArgumentParser(description="Compare the reference model with an independent Python "
                                                 "rendering of the arithmetic.")
    parser.add_argument("--model", type=Path, default=ROOT / "model" / "nce_model_pkg.sv")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scratch" / "model" / "check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bundles", type=int, default=48)
    args = parser.parse_args()

    tally = Tally()
    try:
        body, finished = read_lines(run_model(args.model.resolve(), args.work, args.seed, args.bundles))
        limits, elements = check_record(body, finished, tally)
        check_ranges(limits, tally)
    except (ParseError, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}")
        print("check did not complete")
        return 2

    for group, (passed, failed) in tally.counts.items():
        print(f"{group}: {passed} passed, {failed} failed")
    passed, failed = tally.totals()
    print(f"{elements} elements, seed {args.seed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Beam unit bench vectors from the reference model; writes build/fft/vectors.hex (or the path given)."""

import cmath
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import senna_doa_model as model  # noqa: E402

CASE_WORDS = 32 + 64 + 1


def word(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def largest_rotation(elements):
    """Largest unclamped rotation output over all butterflies, to show where the 16-bit clamp stands."""
    position = list(elements) + [(0, 0)] * 32
    largest = 0
    classes = set()
    for stage in range(6):
        span = 32 >> stage
        following = list(position)
        for a in range(64):
            if a & span:
                continue
            w_r, w_i = model.twiddle((a % span) << stage)
            d_i = position[a][0] - position[a + span][0]
            d_q = position[a][1] - position[a + span][1]
            r_i = (d_i * w_r - d_q * w_i) >> 16
            r_q = (d_i * w_i + d_q * w_r) >> 16
            largest = max(largest, abs(r_i), abs(r_q))
            following[a] = ((position[a][0] + position[a + span][0]) >> 1,
                            (position[a][1] + position[a + span][1]) >> 1)
            following[a + span] = (model.sat(r_i, 16), model.sat(r_q, 16))
        position = following
    return largest


def last_stage_differences(elements):
    """Classes of last-stage differences d: floor(d * 32767 / 2^16) differs from d >>> 1 for d > 0 even,
    for odd d above 32768 and for odd d below -32768."""
    trace = []
    model.fft64(elements, trace)
    classes = set()
    for a in range(0, 64, 2):
        for part in range(2):
            d = trace[4][a][part] - trace[4][a + 1][part]
            if d % 2 == 0 and d > 0:
                classes.add("even positive")
            elif d % 2 and d > 32768:
                classes.add("odd above 32768")
            elif d % 2 and d < -32768:
                classes.add("odd below -32768")
    return classes


def clipped_tone(bin_index, phase, rng):
    """Tone driven past full scale and clipped to the square, so that one bin grows beyond 16,384 on an axis."""
    elements = []
    for n in range(32):
        value = 60000 * cmath.exp(1j * (2 * cmath.pi * bin_index * n / 64 + phase))
        elements.append((model.sat(int(value.real) + rng.randint(-2, 2), 16),
                         model.sat(int(value.imag) + rng.randint(-2, 2), 16)))
    return elements


def tone(bin_index, amplitude, noise, rng):
    elements = []
    for n in range(32):
        value = amplitude * cmath.exp(2j * cmath.pi * bin_index * n / 64)
        i = int(round(value.real + rng.gauss(0, noise)))
        q = int(round(value.imag + rng.gauss(0, noise)))
        elements.append((model.sat(i, 16), model.sat(q, 16)))
    return elements


def tie_count(elements):
    spectrum, peak = model.fft64(elements)
    powers = [i * i + q * q for i, q in spectrum]
    return powers.count(max(powers)), peak


def hardware_first(elements):
    """The bin that a scan in position order would keep on strict comparison, to find ties it would get wrong."""
    spectrum, _ = model.fft64(elements)
    powers = [i * i + q * q for i, q in spectrum]
    best = None
    for position in range(64):
        bin_index = model.bitrev6(position)
        if best is None or powers[bin_index] > powers[best]:
            best = bin_index
    return best


def cases(rng):
    out = []
    out.append(("zero", [(0, 0)] * 32))
    out.append(("dc", [(1000, -500)] * 32))
    out.append(("bin 63", tone(63, 20000, 0, rng)))
    out.append(("bin 0", tone(0, 30000, 200, rng)))
    out.append(("bin 32", tone(32, 25000, 0, rng)))
    out.append(("bin 31", tone(31, 25000, 50, rng)))
    out.append(("full scale negative", [(-32768, -32768)] * 32))
    out.append(("full scale positive", [(32767, 32767)] * 32))
    out.append(("full scale alternating", [((-32768, 32767) if n % 2 else (32767, -32768)) for n in range(32)]))

    for _ in range(24):
        elements = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(32)]
        out.append(("full scale random", elements))
    found = set()
    while len(found) < 3:
        elements = clipped_tone(rng.choice((40, 56)), rng.choice((0, cmath.pi)), rng)
        classes = last_stage_differences(elements)
        if not classes <= found:
            found |= classes
            out.append(("full scale clipped", elements))
    for _ in range(6):
        out.append(("full scale clipped", clipped_tone(rng.randint(0, 63), rng.uniform(0, 7), rng)))

    ties = 0
    while ties < 24:
        elements = [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(32)]
        count, peak = tie_count(elements)
        if count > 1 and hardware_first(elements) != peak:
            out.append(("tie", elements))
            ties += 1

    for _ in range(40):
        out.append(("tone", tone(rng.uniform(0, 64), rng.uniform(500, 30000), rng.uniform(0, 3000), rng)))
    for _ in range(100):
        out.append(("random", [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]))
    return out


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "fft", "vectors.hex")
    rng = random.Random(20260101)
    selected = cases(rng)
    kinds = {}
    largest = 0
    classes = set()
    lines = [f"{len(selected):08x}"]
    for kind, elements in selected:
        trace = []
        spectrum, peak = model.fft64(elements, trace)
        lines += [f"{word(sample):08x}" for sample in elements]
        lines += [f"{word(sample):08x}" for sample in trace[-1]]
        lines.append(f"{peak:08x}")
        if kind.startswith("bin "):
            assert peak == int(kind.split()[1]), (kind, peak)
        kinds[kind] = kinds.get(kind, 0) + 1
        largest = max(largest, largest_rotation(elements))
        classes |= last_stage_differences(elements)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{kind} {count}" for kind, count in kinds.items())
    assert largest < 23172, largest
    assert len(classes) == 3, classes
    print(f"{len(selected)} cases ({summary}); largest rotation output {largest}; written to {path}")


if __name__ == "__main__":
    main()

"""Writes the refiner unit vectors (FOLDER/tables.hex, FOLDER/lanes1.hex, FOLDER/lanes2.hex) from the reference model."""

import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import senna_doa_model as model  # noqa: E402

RECORD_WORDS = 88
TRACE_WORDS = 16
TABLE_SETS = 4
CASES = 420
SEED = 20861


def word32(value):
    return value & 0xFFFFFFFF


def quantize(value):
    return (model.sat(model.spec_round(value.real), 16), model.sat(model.spec_round(value.imag), 16))


def targets(rng, sources, noise=0.0):
    elements = []
    for n in range(32):
        m = n >> 3
        value = 0
        for u, f, amplitude, phase in sources:
            value += amplitude * cmath.exp(1j * (2 * math.pi * (n * u / 64 + m * f / 1024) + phase))
        if noise:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        elements.append(quantize(value))
    return elements


def peak_of(elements):
    _, peak = model.fft64(elements)
    return peak


def near_bin(rng):
    return rng.randrange(64) + rng.uniform(-0.35, 0.35)


def random_table(rng):
    words = []
    for _ in range(256):
        cosine = rng.randint(-32767, 32767)
        sine = rng.randint(-32767, 32767)
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def perturbed_table(rng, words):
    changed = []
    for word in words:
        cosine = model.signed(word, 16) + rng.randint(-40, 40)
        sine = model.signed(word >> 16, 16) + rng.randint(-40, 40)
        cosine = max(-32767, min(32767, cosine))
        sine = max(-32767, min(32767, sine))
        changed.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return changed


def table_sets(rng):
    spec = model.table_words()
    extreme = [0x80008000] + spec[1:]
    return [(spec, spec), (perturbed_table(rng, spec), spec), (random_table(rng), random_table(rng)),
            (extreme, extreme)]


def directed():
    """Full-scale cases: word 0 of table set 3 holds (-32768, -32768), so that with U = D = 0 every
    element rotates to y_i = 65536 and S0 reaches 2^21 (block exponent 3)."""
    full = [(-32768, -32768)] * 32
    return [(full, 0, 3, 0), ([(-32768, 32767)] * 32, 0, 3, 0), ([(32767, -32768)] * 32, 0, 3, 0),
            (full[:31] + [(0, 0)], 0, 3, 0), (full, 0, 0, 0), (full, 17, 0, 0)]


def case(rng, index):
    """One detection: elements, peak bin, table set, and the cycle of a clear after the take (0 for none)."""
    kind = rng.random()
    table_set = 0
    clear_at = 0
    if kind < 0.40:
        elements = targets(rng, [(near_bin(rng), rng.uniform(-0.5, 0.5), 12000, rng.uniform(0, 6.3))])
        peak = peak_of(elements)
    elif kind < 0.52:
        amplitude = math.exp(rng.uniform(math.log(200), math.log(30000)))
        elements = targets(rng, [(rng.uniform(0, 64), rng.uniform(-2, 2), amplitude, rng.uniform(0, 6.3))],
                           noise=rng.choice([10, 100, 800]))
        peak = peak_of(elements)
    elif kind < 0.60:
        u = rng.uniform(0, 64)
        elements = targets(rng, [(u, 0, 8000, 0.0), (u + 0.5, 0, 8000, rng.uniform(0, 6.3))])
        peak = peak_of(elements)
    elif kind < 0.64:
        elements = [(0, 0)] * 32
        peak = rng.randrange(64)
    elif kind < 0.72:
        elements = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
        peak = rng.randrange(64)
    elif kind < 0.78:
        elements = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(32)]
        peak = rng.randrange(64)
    elif kind < 0.84:
        elements = targets(rng, [(near_bin(rng), rng.uniform(-0.5, 0.5), 46000, rng.uniform(0, 6.3))])
        peak = peak_of(elements)
    elif kind < 0.90:
        elements = targets(rng, [(rng.uniform(0, 64), rng.uniform(-3, 3), 12000, rng.uniform(0, 6.3))])
        peak = rng.randrange(64)
    else:
        elements = targets(rng, [(near_bin(rng), rng.uniform(-0.5, 0.5), rng.uniform(300, 32000),
                                  rng.uniform(0, 6.3))], noise=20)
        peak = peak_of(elements)
        table_set = rng.randrange(1, 3)
    if index % 3 == 0 and table_set == 0:
        table_set = 1
    if rng.random() < 0.03:
        clear_at = rng.randint(1, 140)
    return elements, peak, table_set, clear_at


def record(elements, peak, entry, table_set, clear_at, detection_id, k, refined):
    words = [peak | entry << 8 | table_set << 12 | clear_at << 16,
             detection_id | (k & 0xFF) << 16]
    words += [(i & 0xFFFF) | (q & 0xFFFF) << 16 for i, q in elements]
    words += [refined["U"], refined["D"] & 0xFFFF,
              refined["iterations"] | int(refined["singular"]) << 4
              | refined["power_exponent"] << 8 | refined["power_mantissa"] << 16]
    result = model.result_word(detection_id, k, refined)
    words += [result & 0xFFFFFFFF, result >> 32]
    for step in refined["trace"]:
        trace = [step["e"], step["fg"], step["fh"], step["ga"], step["gb"], step["haa"], step["hab"],
                 step["hbb"], step["det"] & 0xFFFFFFFF, (step["det"] >> 32) & 0xFFFFFFFF, step["dU"],
                 step["dD"], step["U"], step["D"], int(step["singular"]), step["qa"]]
        words += [word32(value) for value in trace]
    words += [0] * (RECORD_WORDS - len(words))
    assert len(words) == RECORD_WORDS
    return words


def write(path, lines):
    path.write_text("".join(f"{line:08x}\n" for line in lines))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    sets = table_sets(rng)
    write(folder / "tables.hex", [word for words_a, words_b in sets for word in words_a + words_b])

    cases = directed()
    cases += [case(rng, index) for index in range(len(cases), CASES)]
    summary = {}
    for lanes in (1, 2):
        lines = []
        singular = 0
        iterations = [0, 0, 0, 0]
        for index, (elements, peak, table_set, clear_at) in enumerate(cases):
            words_a, words_b = sets[table_set]
            refined = model.newton(elements, peak, words_b, words_a if lanes == 2 else None)
            detection_id = (index * 37 + 5) & 0xFFF
            k = ((index * 29) % 256) - 128
            lines += record(elements, peak, index & 1, table_set, clear_at, detection_id, k, refined)
            singular += int(refined["singular"])
            iterations[refined["iterations"]] += 1
        lines += [0xFFFFFFFF] * RECORD_WORDS
        write(folder / f"lanes{lanes}.hex", lines)
        summary[lanes] = (singular, iterations)
    for lanes, (singular, iterations) in summary.items():
        print(f"lanes {lanes}: {CASES} cases, {singular} singular, iterations 1/2/3: "
              f"{iterations[1]}/{iterations[2]}/{iterations[3]}")


if __name__ == "__main__":
    main()

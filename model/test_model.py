"""Unit tests of the reference model against floating point and the framing rules (python3 -m unittest)."""

import cmath
import math
import random
import sys
import unittest
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import senna_doa_model as model  # noqa: E402

WORDS = model.table_words()


def sum_of_targets(targets, noise=0.0, rng=None):
    elements = []
    for n in range(32):
        m = n >> 3
        value = 0
        for u, f, amplitude, phase in targets:
            value += amplitude * cmath.exp(1j * (2 * math.pi * (n * u / 64 + m * f / 1024) + phase))
        if noise:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        elements.append((model.sat(model.spec_round(value.real), 16), model.sat(model.spec_round(value.imag), 16)))
    return elements


def target_elements(u, f, amplitude, phase=0.0):
    return sum_of_targets([(u, f, amplitude, phase)])


def estimate(elements, k):
    corrected = model.derotate(elements, k, WORDS)
    _, peak = model.fft64(corrected)
    return peak, model.newton(corrected, peak, WORDS)


def azimuth_error(U, u):
    return (U / 65536 - u + 32) % 64 - 32


def singular_branch(step):
    if step["det"] <= 0:
        return "det"
    if step["haa"] >= 0:
        return "haa"
    return "quotient"


class TableTest(unittest.TestCase):

    def test_table_words(self):
        self.assertEqual(len(WORDS), 256)
        for i, word in enumerate(WORDS):
            angle = 2 * math.pi * i / 1024
            self.assertEqual(word & 0xFFFF, math.floor(32767 * math.cos(angle) + 0.5), i)
            self.assertEqual(word >> 16, math.floor(32767 * math.sin(angle) + 0.5), i)

    def test_quadrant_mapping(self):
        for p in range(1024):
            c, s = model.lookup(WORDS, p)
            angle = 2 * math.pi * p / 1024
            self.assertLessEqual(abs(c - 32767 * math.cos(angle)), 0.5 + 1e-9, p)
            self.assertLessEqual(abs(s - 32767 * math.sin(angle)), 0.5 + 1e-9, p)

    def test_mapping_uses_table_contents(self):
        words = [((0x8000 + 3 * i) << 16) | (0x7F00 - i) for i in range(256)]
        for p in range(1024):
            i = p & 255
            cosine = 0x7F00 - i
            sine = 0x8000 + 3 * i - 0x10000
            expected = [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][p >> 8]
            self.assertEqual(model.lookup(words, p), expected, p)


class SnapshotTest(unittest.TestCase):

    def test_element_order(self):
        words = []
        for beat in range(16):
            r, w = beat >> 1, beat & 1
            word = 0
            for half in range(2):
                m = 2 * w + half
                n = 8 * m + r
                word |= ((100 * n + 1) & 0xFFFF) << (32 * half)
                word |= ((-100 * n - 2) & 0xFFFF) << (32 * half + 16)
            words.append(word)
        elements = model.elements_from_beats(words)
        for n in range(32):
            self.assertEqual(elements[n], (100 * n + 1, -100 * n - 2), n)
        self.assertEqual(model.beats_from_elements(elements), words)


class GatherTest(unittest.TestCase):

    def test_derotation_against_float(self):
        rng = random.Random(11)
        for _ in range(200):
            k = rng.randrange(-128, 128)
            elements = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(32)]
            corrected = model.derotate(elements, k, WORDS)
            for n in range(32):
                m = n >> 3
                exact = complex(*elements[n]) * cmath.exp(-2j * math.pi * m * k / 1024)
                if m == 0:
                    self.assertEqual(corrected[n], elements[n])
                    continue
                # floor of the shift, table rounding and the gain 32767 / 32768
                bound = 1 + abs(exact) * (1 + 0.5 * math.sqrt(2)) / 32768
                self.assertLessEqual(abs(exact.real - corrected[n][0]), bound, (k, n))
                self.assertLessEqual(abs(exact.imag - corrected[n][1]), bound, (k, n))

    def test_derotation_saturates(self):
        # k = -128 gives p = 896, 768 and 640 for slots 1 to 3
        elements = [(32767, 32767)] * 8 + [(32767, -32768), (-32768, 32767)] * 4
        elements += [(32767, 32767)] * 8 + [(32767, 32767), (32767, -32768)] * 4
        corrected = model.derotate(elements, -128, WORDS)
        self.assertEqual(corrected[0], (32767, 32767))
        self.assertEqual(corrected[8], (32767, -1))
        self.assertEqual(corrected[9], (-32768, -1))
        self.assertEqual(corrected[16], (-32767, 32766))
        self.assertEqual(corrected[24], (-32768, 0))
        self.assertEqual(corrected[25], (0, 32767))


class BeamTest(unittest.TestCase):

    @staticmethod
    def error_bound(largest):
        # Per stage and node: floor of the halved sum 0.5 per component, floor of the twiddle
        # product 1 per component, twiddle error |W - 32768 exp(-j theta)| <= 1 + 0.5 sqrt(2)
        # times |d| / 65536 with |d| <= largest + 64. The output gathers 2^(5-s) nodes of
        # stage s with gain 2^-(5-s), so the stage errors add. No stage can saturate (below).
        per_stage = math.sqrt(2) + (1 + 0.5 * math.sqrt(2)) * (largest + 64) / 65536
        return 6 * per_stage

    def test_fft_against_numpy(self):
        rng = random.Random(12)
        worst = 0.0
        worst_ratio = 0.0
        for trial in range(300):
            limit = [32767, 16000, 2000, 40][trial % 4]
            elements = [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(32)]
            if trial % 5 == 0:
                elements = target_elements(rng.uniform(0, 64), 0, rng.uniform(100, 32000), rng.uniform(0, 6.3))
            spectrum, _ = model.fft64(elements)
            padded = numpy.array([complex(i, q) for i, q in elements] + [0] * 32)
            reference = numpy.fft.fft(padded) / 64
            largest = max(abs(complex(i, q)) for i, q in elements)
            bound = self.error_bound(largest)
            for k in range(64):
                error = abs(complex(*spectrum[k]) - reference[k])
                worst = max(worst, error)
                worst_ratio = max(worst_ratio, error / bound)
                self.assertLessEqual(error, bound, (trial, k))
        print(f"\nfft: worst error {worst:.2f} LSB, {100 * worst_ratio:.0f}% of the bound "
              f"({self.error_bound(46341):.2f} LSB at full scale)")

    def test_fft_stages_stay_in_range(self):
        # zero padding makes stage 0 a halving, so no later stage exceeds half the input magnitude
        rng = random.Random(13)
        for trial in range(200):
            elements = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(32)]
            if trial % 2:
                elements = target_elements(rng.uniform(0, 64), 0, 46340, rng.uniform(0, 6.3))
            stages = []
            model.fft64(elements, trace=stages)
            for values in stages:
                for i, q in values:
                    self.assertLessEqual(max(abs(i), abs(q)), 23171)

    def test_exact_impulse(self):
        # element 0 alone meets only t = 0, so every bin is a chain of halvings and
        # products with 32767 / 65536, each floored
        spectrum, _ = model.fft64([(6401, -6401)] + [(0, 0)] * 31)
        self.assertEqual(spectrum[0], (100, -101))
        self.assertEqual(spectrum[32], (99, -101))
        self.assertEqual(spectrum[63], (99, -101))

    def test_peak_bins(self):
        for bin_index in range(64):
            elements = target_elements(bin_index, 0, 10000, 0.3)
            spectrum, peak = model.fft64(elements)
            self.assertEqual(peak, bin_index)

    def test_peak_tie_takes_lowest_bin(self):
        _, peak = model.fft64([(0, 0)] * 32)
        self.assertEqual(peak, 0)
        rng = random.Random(14)
        ties = 0
        for _ in range(200):
            elements = [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(32)]
            spectrum, peak = model.fft64(elements)
            powers = [i * i + q * q for i, q in spectrum]
            self.assertEqual(peak, powers.index(max(powers)))
            ties += powers.count(max(powers)) > 1
        self.assertGreater(ties, 50)


class RefinerStepTest(unittest.TestCase):

    def test_phase_and_interpolation(self):
        rng = random.Random(21)
        elements = [(20000, -7000)] * 32
        for _ in range(100):
            u = rng.randrange(1 << 22)
            d = rng.randrange(-32768, 32768)
            step = model.iterate(elements, u, d, WORDS, None)
            for n in range(32):
                m = n >> 3
                phase = (u * n + 4 * d * m) % (1 << 22)
                self.assertEqual(step["phases"][n], phase)
                exact = complex(20000, -7000) * cmath.exp(-2j * math.pi * phase / (1 << 22))
                y = complex(*step["rotated"][n])
                self.assertLessEqual(abs(y - exact), 2.5, (u, d, n))

    def test_rotation_exact(self):
        step = model.iterate([(20000, -7000)] * 32, 255 << 4, 0, WORDS, None)
        # n = 0 has phase 0; n = 1 has p = 0 and f = 255, so s' = (32767 * 51255) >>> 23 = 200
        self.assertEqual(step["interpolated"][1], (32767, 200))
        self.assertEqual(step["rotated"][0], (19999, -7000))
        self.assertEqual(step["rotated"][1], (19956, -7122))
        rng = random.Random(25)
        for _ in range(50):
            u = rng.randrange(1 << 22)
            step = model.iterate([(20000, -7000)] * 32, u, 0, WORDS, None)
            for n in range(32):
                phase = u * n % (1 << 22)
                angle = 2 * math.pi * (phase >> 12) / 1024
                c = model.spec_round(32767 * math.cos(angle))
                s = model.spec_round(32767 * math.sin(angle))
                w = 201 * ((phase >> 4) & 255)
                self.assertEqual(step["interpolated"][n], (c - ((s * w) >> 23), s + ((c * w) >> 23)))

    def test_quotient_rounds_towards_zero(self):
        self.assertEqual(model.scaled_quotient(-7, 0, 2), -3)
        self.assertEqual(model.scaled_quotient(7, 0, 2), 3)
        self.assertEqual(model.scaled_quotient(-13, 2, 5), -10)
        self.assertEqual(model.scaled_quotient(-13, -2, 1), -3)
        self.assertEqual(model.scaled_quotient(13, -2, 2), 1)
        self.assertEqual(model.scaled_quotient(0, 5, 3), 0)

    def test_estimates_wrap(self):
        # a residual Doppler of 33 bins steps D past 2^15
        step = model.iterate(target_elements(5.0, 33, 12000, 0.2), 5 << 16, 32767, WORDS, None)
        self.assertFalse(step["singular"])
        self.assertGreater(step["dD"], 0)
        self.assertEqual(step["D"], 32767 + step["dD"] - 65536)
        _, out = estimate(target_elements(63.9, 0, 12000, 0.2), 0)
        self.assertEqual(out["trace"][0]["U"], (0 + out["trace"][0]["dU"]) % (1 << 22))
        self.assertGreater(out["U"], 63 << 16)

    def test_step_against_float_newton(self):
        rng = random.Random(22)
        checked = 0
        for _ in range(300):
            u = rng.uniform(0, 64)
            elements = target_elements(u, rng.uniform(-0.5, 0.5), rng.uniform(500, 30000), rng.uniform(0, 6.3))
            start = round(u) % 64
            u_start = ((start << 16) + rng.randrange(-9000, 9000)) % (1 << 22)
            step = model.iterate(elements, u_start, rng.randrange(-400, 400), WORDS, None)
            if step["singular"]:
                continue
            checked += 1
            s0 = complex(*step["s0"])
            s1a = complex(*step["s1a"])
            s1b = complex(*step["s1b"])
            gradient = numpy.array([(s0.conjugate() * s1a).imag, (s0.conjugate() * s1b).imag])
            hessian_ab = (s1a.conjugate() * s1b).real - (s0.conjugate() * complex(*step["s2ab"])).real
            hessian = numpy.array([
                [abs(s1a) ** 2 - (s0.conjugate() * complex(*step["s2aa"])).real, hessian_ab],
                [hessian_ab, abs(s1b) ** 2 - (s0.conjugate() * complex(*step["s2bb"])).real],
            ])
            self.assertEqual((step["Ga"], step["Gb"]), tuple(int(value) for value in gradient))
            for full, scaled, shift in (((step["Ga"], step["Gb"]), (step["ga"], step["gb"]), step["fg"]),
                                        ((step["Haa"], step["Hab"], step["Hbb"]),
                                         (step["haa"], step["hab"], step["hbb"]), step["fh"])):
                self.assertEqual(scaled, tuple(value >> shift for value in full))
                length = max(abs(value) for value in scaled).bit_length()
                self.assertTrue(length == 17 if shift else length <= 17)
            delta = -numpy.linalg.solve(hessian, gradient)
            # 18-bit operands carry a relative error below 2^-15, which the condition number
            # of the Hessian amplifies; the quotient floor adds 1
            relative = numpy.linalg.cond(hessian) * 2 ** -14
            size = math.hypot(delta[0], delta[1])
            self.assertLessEqual(abs(step["qa"] - delta[0] * 2 ** 15), 1 + size * relative * 2 ** 15)
            self.assertLessEqual(abs(step["qb"] - delta[1] * 2 ** 21), 1 + size * relative * 2 ** 21)
            self.assertEqual(step["dU"], (step["qa"] * 20861) >> 14)
            self.assertEqual(step["dD"], (step["qb"] * 20861) >> 18)
        self.assertGreater(checked, 200)

    def test_block_scaling(self):
        for amplitude, expected_e in ((30000, 1), (12000, 0), (46000, 2)):
            elements = target_elements(17.0, 0, amplitude, 0.0)
            step = model.iterate(elements, 17 << 16, 0, WORDS, None)
            self.assertEqual(step["e"], expected_e, amplitude)
            self.assertLessEqual(max(abs(step["s0"][0]), abs(step["s0"][1])).bit_length(), 19)
            self.assertEqual(step["s0"], (step["S0"][0] >> expected_e, step["S0"][1] >> expected_e))
            self.assertEqual(step["s1a"], tuple(model.sat(v >> (expected_e + 4), 22) for v in step["S1a"]))
            self.assertEqual(step["s2aa"], tuple(model.sat(v >> (expected_e + 8), 22) for v in step["S2aa"]))

    def test_sums_saturate_to_22_bits(self):
        # opposite slots 0 and 3 cancel in S0, so e = 0 and S2bb exceeds 22 bits
        elements = [(-32768, -32768)] * 8 + [(0, 0)] * 16 + [(32767, 32767)] * 8
        step = model.iterate(elements, 0, 0, WORDS, None)
        self.assertEqual(step["e"], 0)
        self.assertEqual(step["S2bb"], (9 * 8 * 32766, 9 * 8 * 32766))
        self.assertEqual(step["s2bb"], ((1 << 21) - 1, (1 << 21) - 1))
        self.assertEqual(step["s1b"], step["S1b"])
        step = model.iterate([(-i - 1, -q - 1) for i, q in elements], 0, 0, WORDS, None)
        self.assertEqual(step["s2bb"], (-(1 << 21), -(1 << 21)))

    def test_power_fields(self):
        for s0, e, expected in (((0, 0), 0, (0, 0)), ((1, 0), 0, (1, 0)), ((3, 4), 0, (5, 36)),
                                ((7, 0), 0, (6, 34)), ((8, 0), 0, (7, 0)), ((-300000, 400000), 2, (42, 52))):
            self.assertEqual(model.power_fields(s0, e), expected, s0)
        rng = random.Random(23)
        for _ in range(500):
            s0 = (rng.randint(-(1 << 19), (1 << 19) - 1), rng.randint(-(1 << 19), (1 << 19) - 1))
            e = rng.randint(0, 2)
            exponent, mantissa = model.power_fields(s0, e)
            power = (s0[0] ** 2 + s0[1] ** 2) * 4 ** e
            if power == 0:
                continue
            low = 2 ** (exponent - 1) * (1 + mantissa / 64)
            self.assertLessEqual(low, power)
            self.assertLess(power, low + 2 ** (exponent - 1) / 64)


class NewtonTest(unittest.TestCase):

    def test_convergence_over_azimuth(self):
        for u in (0.0, 0.2, 0.34, 5.5 - 0.17, 17.0, 31.7, 32.0, 62.8, 63.0, 63.3, 63.66, 63.9):
            for f in (0.0, 0.3, -0.41, 127.2, -127.9):
                peak, out = estimate(target_elements(u, f, 12000, 1.1), model.spec_round(f))
                self.assertEqual(out["iterations"], 3, (u, f))
                self.assertFalse(out["singular"], (u, f))
                self.assertTrue(0 <= out["U"] < 1 << 22)
                self.assertLess(abs(azimuth_error(out["U"], u)), 0.0003, (u, f))
                self.assertLess(abs(out["D"] / 1024 - (f - model.spec_round(f))), 0.03, (u, f))

    def test_residual_doppler_resolved(self):
        for residual in (0.08, -0.08):
            for u in (0.1, 10.3, 31.9, 63.8):
                for k in (-128, 0, 55, 127):
                    f = k + residual
                    _, out = estimate(target_elements(u, f, 12000, 2.0), k)
                    self.assertLess(abs(out["D"] / 1024 - residual), 0.03, (u, f))
                    word = model.result_word(0, k, out)
                    field = model.signed(word >> 20, 16)
                    self.assertLess(abs(field / 128 - f), 0.03 + 1 / 128, (u, f))

    def test_accuracy_statistics(self):
        rng = random.Random(24)
        errors_u = []
        errors_d = []
        while len(errors_u) < 200:
            u = rng.uniform(0, 64)
            f = rng.uniform(-128.5, 127.5)
            k = model.spec_round(f)
            elements = target_elements(u, f, 12000, rng.uniform(0, 2 * math.pi))
            peak, out = estimate(elements, k)
            if abs((peak - u + 32) % 64 - 32) > 0.35:
                continue
            errors_u.append(abs(azimuth_error(out["U"], u)))
            errors_d.append(abs(out["D"] / 1024 - (f - k)))

        def rms(values):
            return math.sqrt(sum(value * value for value in values) / len(values))

        print(f"\naccuracy over 200 targets: azimuth max {max(errors_u):.6f} rms {rms(errors_u):.6f} bin, "
              f"Doppler max {max(errors_d):.4f} rms {rms(errors_d):.4f} bin")
        self.assertLess(max(errors_u), 0.0003)
        self.assertLess(max(errors_d), 0.03)

    def test_zero_snapshot(self):
        _, out = estimate([(0, 0)] * 32, 5)
        self.assertTrue(out["singular"])
        self.assertEqual(out["iterations"], 1)
        self.assertEqual((out["U"], out["D"]), (0, 0))
        self.assertEqual((out["power_exponent"], out["power_mantissa"]), (0, 0))
        step = out["trace"][0]
        self.assertEqual((step["qa"], step["qb"], step["dU"], step["dD"]), (0, 0, 0, 0))
        self.assertEqual(model.result_word(0x123, 5, out), (0x123 << 52) | ((5 << 7) << 20) | 0b101)

    def test_two_targets_half_a_bin_apart(self):
        # equal power, 0.5 bin apart; relative phase 5/16 cycle leaves the peak bin between two lobes
        elements = sum_of_targets([(10.0, 0, 8000, 0.0), (10.5, 0, 8000, 2 * math.pi * 5 / 16)])
        peak, out = estimate(elements, 0)
        step = out["trace"][-1]
        self.assertEqual(peak, 11)
        self.assertTrue(out["singular"])
        self.assertEqual(out["iterations"], 1)
        self.assertEqual((step["qa"], step["qb"], step["dU"], step["dD"]), (0, 0, 0, 0))
        self.assertEqual((out["U"], out["D"]), (11 << 16, 0))
        word = model.result_word(7, 0, out)
        self.assertEqual((word >> 36) & 0xFFFF, 11 << 10)
        self.assertEqual(word & 0xFF, 0b101)

    def test_singular_branches(self):
        cases = {
            "det": (sum_of_targets([(10.75, 0, 8000, 0.0), (11.25, 0, 8000, 2 * math.pi * 5 / 16)]), None),
            # only TX slot 0: the Doppler rows vanish and det = 0 with haa < 0
            "det_zero": (target_elements(9.3, 0, 12000, 0.2)[:8] + [(0, 0)] * 24, None),
            "haa": (target_elements(10.0, 0, 12000), 12),
            "quotient": (target_elements(20.0, 0, 12000), 23),
        }
        for name, (elements, start) in cases.items():
            if start is None:
                _, start = model.fft64(elements)
            out = model.newton(elements, start, WORDS)
            step = out["trace"][-1]
            self.assertEqual(singular_branch(step), name.split("_")[0])
            if name == "det_zero":
                self.assertEqual((step["det"] == 0, step["haa"] < 0), (True, True))
            self.assertTrue(out["singular"], name)
            self.assertEqual(out["iterations"], 1, name)
            self.assertEqual((step["qa"], step["qb"], step["dU"], step["dD"]), (0, 0, 0, 0), name)
            self.assertEqual((out["U"], out["D"]), (start << 16, 0), name)

    def test_singular_stops_after_second_iteration(self):
        elements = sum_of_targets([(10.25, 0, 8000, 0.0), (10.75, 0, 8000, 2 * math.pi * 3 / 16)])
        _, out = estimate(elements, 0)
        self.assertEqual(out["iterations"], 2)
        self.assertTrue(out["singular"])
        self.assertFalse(out["trace"][0]["singular"])
        self.assertEqual(out["U"], out["trace"][0]["U"])
        exponent, mantissa = model.power_fields(out["trace"][1]["s0"], out["trace"][1]["e"])
        self.assertEqual((out["power_exponent"], out["power_mantissa"]), (exponent, mantissa))

    def test_second_lane_uses_table_a(self):
        elements = target_elements(9.2, 0.1, 12000, 0.4)
        zero = [0] * 256
        out = model.newton(elements, 9, WORDS, zero)
        step = out["trace"][0]
        for n in range(1, 32, 2):
            self.assertEqual(step["rotated"][n], (0, 0))
        self.assertNotEqual(step["rotated"][0], (0, 0))
        self.assertEqual(model.newton(elements, 9, WORDS, WORDS)["U"], model.newton(elements, 9, WORDS)["U"])


class ResultTest(unittest.TestCase):

    def test_packing(self):
        out = {"U": 0x3FFFFF, "D": -1, "iterations": 3, "singular": False, "power_exponent": 44,
               "power_mantissa": 63}
        word = model.result_word(0xABC, -128, out)
        self.assertEqual(word >> 52, 0xABC)
        self.assertEqual((word >> 36) & 0xFFFF, 0xFFFF)
        self.assertEqual(model.signed(word >> 20, 16), -128 * 128 - 1)
        self.assertEqual((word >> 8) & 0xFFF, (44 << 6) | 63)
        self.assertEqual(word & 0xFF, 3)
        out = {"U": 0x12345 << 4, "D": 0x7FF7, "iterations": 1, "singular": True, "power_exponent": 1,
               "power_mantissa": 2}
        word = model.result_word(0x1001, 127, out)
        self.assertEqual(word >> 52, 0x001)
        self.assertEqual((word >> 36) & 0xFFFF, (0x12345 << 4) >> 6)
        self.assertEqual(model.signed(word >> 20, 16), 127 * 128 + (0x7FF7 >> 3))
        self.assertEqual((word >> 8) & 0xFFF, 0x042)
        self.assertEqual(word & 0xFF, 0b101)
        out["D"] = -9
        word = model.result_word(0, 0, out)
        self.assertEqual(model.signed(word >> 20, 16), -2)

    def test_descriptor_fields(self):
        desc = model.make_desc(0xFED, 0x3A5, -77)
        self.assertEqual(model.decode_desc(desc), {"id": 0xFED, "range_bin": 0x3A5, "k": -77})
        self.assertEqual(model.decode_desc(desc | 3), {"id": 0xFED, "range_bin": 0x3A5, "k": -77})


def detection_beats(tag, length=16, last_at=15):
    # the range bin field carries the beat index, so that the sampled descriptor shows its beat
    return [(index == last_at, model.make_desc(tag, index, 0), (tag << 8) | index) for index in range(length)]


def feed(ingest, beats):
    committed = []
    for last, desc, data in beats:
        detection = ingest.beat(last, desc, data)
        if detection is not None:
            committed.append(detection)
    return committed


class FramingTest(unittest.TestCase):

    def test_commit_on_beat_15(self):
        ingest = model.Ingest()
        committed = feed(ingest, detection_beats(1) + detection_beats(2))
        self.assertEqual([detection["desc"] >> 20 for detection in committed], [1, 2])
        self.assertEqual(committed[0]["words"], [(1 << 8) | index for index in range(16)])
        self.assertEqual(committed[0]["desc"], model.make_desc(1, 0, 0) + (15 << 10))
        self.assertEqual((ingest.discards, ingest.framing_error), (0, False))

    def test_early_last_keeps_next_detection(self):
        for last_at in range(15):
            ingest = model.Ingest()
            committed = feed(ingest, detection_beats(1, last_at + 1, last_at) + detection_beats(2))
            self.assertEqual([detection["desc"] >> 20 for detection in committed], [2], last_at)
            self.assertEqual(committed[0]["words"][0], 2 << 8)
            self.assertEqual((ingest.discards, ingest.framing_error), (1, True))

    def test_missing_last_drops_to_next_last(self):
        ingest = model.Ingest()
        beats = detection_beats(1, 16, None) + detection_beats(2) + detection_beats(3)
        committed = feed(ingest, beats)
        self.assertEqual([detection["desc"] >> 20 for detection in committed], [3])
        self.assertEqual((ingest.discards, ingest.framing_error), (1, True))

    def test_missing_last_for_20_beats(self):
        ingest = model.Ingest()
        beats = detection_beats(1, 21, 20) + detection_beats(2) + detection_beats(3)
        committed = feed(ingest, beats)
        self.assertEqual([detection["desc"] >> 20 for detection in committed], [2, 3])
        self.assertEqual(ingest.discards, 1)

    def test_back_to_back_errors(self):
        ingest = model.Ingest()
        beats = (detection_beats(1, 4, 3) + detection_beats(2, 1, 0) + detection_beats(3, 16, None)
                 + detection_beats(4, 2, 1) + detection_beats(5, 12, 11) + detection_beats(6))
        committed = feed(ingest, beats)
        self.assertEqual([detection["desc"] >> 20 for detection in committed], [6])
        self.assertEqual(ingest.discards, 4)

    def test_reset_mid_detection(self):
        for position in range(16):
            ingest = model.Ingest()
            beats = detection_beats(1)
            feed(ingest, beats[:position])
            ingest.reset()
            committed = feed(ingest, beats[position:] + detection_beats(2))
            expected = [1, 2] if position == 0 else [2]
            self.assertEqual([detection["desc"] >> 20 for detection in committed], expected, position)
            self.assertEqual(ingest.discards, 0 if position == 0 else 1, position)

    def test_reset_ends_dropping(self):
        ingest = model.Ingest()
        feed(ingest, detection_beats(1, 18, None))
        ingest.reset()
        committed = feed(ingest, detection_beats(2))
        self.assertEqual([detection["desc"] >> 20 for detection in committed], [2])

    def test_expected_results_segments(self):
        rng = random.Random(31)
        detections = []
        for tag in range(6):
            elements = target_elements(rng.uniform(0, 64), 0, 9000, 0.0)
            desc = model.make_desc(tag, 0, 0)
            detections.append([(model.FLAG_LAST if index == 15 else 0, desc, word)
                               for index, word in enumerate(model.beats_from_elements(elements))])
        garbage = [(0, 0, 1), (0, 0, 2), (model.FLAG_LAST, 0, 3)]
        stream = garbage + detections[0] + detections[1][:5]
        stream.append((detections[1][5][0] | model.FLAG_RESET,) + detections[1][5][1:])
        stream += detections[1][6:] + detections[2]
        stream += [(detections[3][0][0] | model.FLAG_CLEAR | model.FLAG_WAIT,) + detections[3][0][1:]]
        stream += detections[3][1:] + detections[4] + detections[5]
        results = model.expected_results(stream)
        _, ingest = model.run_stream(stream)
        self.assertEqual((ingest.discards, ingest.framing_error), (1, True))
        self.assertEqual([(segment, word >> 52) for segment, word in results], [(0, 0), (1, 2), (2, 3), (2, 4), (2, 5)])
        for (segment, word), tag in zip(results, (0, 2, 3, 4, 5)):
            detection = {"desc": detections[tag][15][1], "words": [beat[2] for beat in detections[tag]]}
            self.assertEqual(word, model.detection_result(detection))


if __name__ == "__main__":
    unittest.main()

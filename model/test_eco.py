"""Unit tests of the step limit and convergence flag in the reference model (python3 -m unittest)."""

import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_vectors  # noqa: E402
import senna_doa_model as model  # noqa: E402

WORDS = model.table_words()


def refine(elements, eco, k=0):
    corrected = model.derotate(elements, k, WORDS)
    _, peak = model.fft64(corrected)
    return peak, model.newton(corrected, peak, WORDS, eco=eco)


def nearest_error(U, positions):
    return min(abs((U / 65536 - u + 32) % 64 - 32) for u in positions)


def gradient_step(step):
    return model.clamp(step["ga"] >> 2, model.LIMIT_U), model.clamp(step["gb"], model.LIMIT_D)


class NegativeDefiniteTest(unittest.TestCase):

    def test_rule_at_zero(self):
        self.assertTrue(model.negative_definite(1, -1))
        self.assertFalse(model.negative_definite(0, -1))
        self.assertFalse(model.negative_definite(-1, -1))
        self.assertFalse(model.negative_definite(1, 0))
        self.assertFalse(model.negative_definite(1, 1))

    def check_gradient_step(self, elements, start, kind):
        base = model.newton(elements, start, WORDS)
        out = model.newton(elements, start, WORDS, eco=True)
        step = out["trace"][0]
        self.assertEqual(gen_vectors.hessian_kind(step), kind)
        self.assertEqual((base["iterations"], out["iterations"]), (1, 1), kind)
        self.assertTrue(base["singular"] and out["singular"], kind)
        self.assertEqual((base["U"], base["D"]), (start << 16, 0), kind)
        self.assertTrue(step["gradient"], kind)
        self.assertEqual((step["dU"], step["dD"]), gradient_step(step), kind)
        self.assertEqual((out["U"], out["D"]), ((start << 16) + step["dU"], step["dD"]), kind)
        return step

    def test_indefinite(self):
        elements = gen_vectors.hessian_examples(random.Random(111))[0]
        _, start = model.fft64(elements)
        step = self.check_gradient_step(elements, start, "indefinite")
        self.assertLess(step["det"], 0)

    def test_zero_determinant(self):
        # TX slot 0 alone: the Doppler rows vanish, so det = 0 and gb = 0
        elements = gen_vectors.targets_elements([(9.3, 0, 12000, 0.2)])[:8] + [(0, 0)] * 24
        step = self.check_gradient_step(elements, 9, "zero determinant")
        self.assertEqual((step["det"], step["gb"], step["dD"]), (0, 0, 0))
        self.assertNotEqual(step["dU"], 0)

    def test_zero_snapshot(self):
        step = self.check_gradient_step([(0, 0)] * 32, 0, "zero determinant")
        self.assertEqual((step["haa"], step["ga"], step["dU"], step["dD"]), (0, 0, 0, 0))

    def test_positive_definite(self):
        # a start two bins from the target sits in a minimum of the beam power
        step = self.check_gradient_step(gen_vectors.targets_elements([(10.0, 0, 12000, 0.0)]), 12, "positive definite")
        self.assertGreater(step["haa"], 0)
        self.assertLess(step["dU"], 0)

    def test_quotient_out_of_range(self):
        step = self.check_gradient_step(gen_vectors.targets_elements([(20.0, 0, 12000, 0.0)]), 23, "quotient")
        self.assertTrue(model.negative_definite(step["det"], step["haa"]))

    def test_negative_definite_takes_the_newton_step(self):
        _, out = refine(gen_vectors.targets_elements([(30.2, 0.05, 12000, 0.4)]), True)
        for step in out["trace"]:
            self.assertFalse(step["gradient"])
            self.assertEqual(step["chosen_dU"], step["newton_dU"])
            self.assertEqual(step["chosen_dD"], step["newton_dD"])


class ClampTest(unittest.TestCase):

    def test_bounds(self):
        for value, limit, expected in ((32768, 32768, 32768), (32769, 32768, 32768), (-32768, 32768, -32768),
                                       (-32769, 32768, -32768), (256, 256, 256), (257, 256, 256), (-256, 256, -256),
                                       (-257, 256, -256), (0, 256, 0)):
            self.assertEqual(model.clamp(value, limit), expected, value)
        self.assertEqual((model.LIMIT_U, model.LIMIT_D), (1 << 15, 1 << 8))

    def check_first_step(self, key, target, limit):
        elements = gen_vectors.targets_elements(gen_vectors.first_step_scene(key, target))
        _, base = refine(elements, False)
        _, out = refine(elements, True)
        step = out["trace"][0]
        self.assertEqual(base["trace"][0][key], target)
        self.assertEqual(step["newton_" + key], target)
        self.assertEqual(step[key], max(-limit, min(limit, target)))
        return base, out

    def test_azimuth_steps_at_and_beyond_the_clamp(self):
        for target in (32767, 32768, 32769, -32768, -32769):
            base, out = self.check_first_step("dU", target, 32768)
            self.assertEqual(out["trace"][0]["U"] != base["trace"][0]["U"], abs(target) > 32768, target)

    def test_doppler_steps_at_and_beyond_the_clamp(self):
        for target in (255, 256, 257, -256, -257):
            self.check_first_step("dD", target, 256)

    def test_gradient_step_stays_within_the_azimuth_clamp(self):
        # |ga| < 2^17 after scaling, so a quarter of it reaches the clamp only at -2^17 + 1
        self.assertEqual((-(1 << 17) + 1) >> 2, -32768)
        self.assertEqual(((1 << 17) - 1) >> 2, 32767)


class ConvergenceFlagTest(unittest.TestCase):

    def test_at_below_and_above_a_sixteenth_of_a_bin(self):
        for target in (4095, 4096, 4097, -4095, -4096, -4097):
            elements = gen_vectors.targets_elements(gen_vectors.gradient_step_scene(target))
            _, out = refine(elements, True)
            _, base = refine(elements, False)
            self.assertEqual(out["trace"][-1]["dU"], target)
            self.assertEqual(out["unconverged"], abs(target) > 4096, target)
            self.assertEqual(model.result_word(1, 0, out) >> 7 & 1, int(abs(target) > 4096), target)
            self.assertFalse(base["unconverged"])
            self.assertEqual(model.result_word(1, 0, base) >> 7 & 1, 0)

    def test_converged_target(self):
        _, out = refine(gen_vectors.targets_elements([(44.3, -0.1, 12000, 1.0)]), True)
        self.assertEqual(out["iterations"], 3)
        self.assertLessEqual(abs(out["trace"][-1]["dU"]), model.CONVERGED_U)
        self.assertFalse(out["unconverged"])


class CloseTargetsTest(unittest.TestCase):

    def test_two_targets_half_a_bin_apart(self):
        elements = gen_vectors.targets_elements([(10.0, 0, 8000, 0.0), (10.5, 0, 8000, 2 * math.pi * 5 / 16)])
        peak, base = refine(elements, False)
        _, out = refine(elements, True)
        step = out["trace"][0]
        self.assertEqual(peak, 11)
        self.assertEqual((base["U"], out["iterations"], out["singular"]), (11 << 16, 1, True))
        self.assertEqual(out["U"], (11 << 16) + step["dU"])
        self.assertLess(nearest_error(out["U"], (10.0, 10.5)), nearest_error(base["U"], (10.0, 10.5)))
        self.assertTrue(out["unconverged"])
        self.assertEqual(model.result_word(7, 0, out) & 0xFF, 0x85)

    def test_gradient_steps_move_towards_the_targets(self):
        rng = random.Random(41)
        base_total = 0.0
        eco_total = 0.0
        count = 0
        while count < 100:
            u = rng.uniform(1, 62)
            separation = rng.uniform(0.3, 1.2)
            targets = [(u, 0.0, 8000, 0.0), (u + separation, 0.0, 8000 * rng.uniform(0.3, 1), rng.uniform(0, 6.3))]
            elements = gen_vectors.targets_elements(targets)
            _, base = refine(elements, False)
            if not base["trace"][0]["singular"]:
                continue
            _, out = refine(elements, True)
            base_total += nearest_error(base["U"], (u, u + separation))
            eco_total += nearest_error(out["U"], (u, u + separation))
            count += 1
        print(f"\nstep limit on 100 singular two-target scenes: mean azimuth error to the nearer target "
              f"{base_total / count:.3f} bin without, {eco_total / count:.3f} bin with the gradient step")
        self.assertLess(eco_total, base_total)


class AccuracyTest(unittest.TestCase):

    def test_accuracy_statistics_with_step_limit(self):
        # the targets of test_accuracy_statistics; the Doppler clamp slows the residual Doppler
        rng = random.Random(24)
        errors_u = []
        errors_d = []
        while len(errors_u) < 200:
            u = rng.uniform(0, 64)
            f = rng.uniform(-128.5, 127.5)
            k = model.spec_round(f)
            elements = gen_vectors.targets_elements([(u, f, 12000, rng.uniform(0, 2 * math.pi))])
            peak, out = refine(elements, True, k)
            if abs((peak - u + 32) % 64 - 32) > 0.35:
                continue
            errors_u.append(nearest_error(out["U"], (u,)))
            errors_d.append(abs(out["D"] / 1024 - (f - k)))
            self.assertFalse(out["unconverged"])
        print(f"\naccuracy with the step limit over 200 targets: azimuth max {max(errors_u):.6f} bin, "
              f"Doppler max {max(errors_d):.4f} bin")
        self.assertLess(max(errors_u), 0.0003)
        self.assertLess(max(errors_d), 0.3)


class BaseUnchangedTest(unittest.TestCase):

    def test_default_is_the_base(self):
        rng = random.Random(42)
        for _ in range(100):
            elements = gen_vectors.targets_elements([(rng.uniform(0, 64), rng.uniform(-0.5, 0.5), 9000, 0.0)], 300, rng)
            corrected = model.derotate(elements, 0, WORDS)
            _, peak = model.fft64(corrected)
            default = model.newton(corrected, peak, WORDS)
            base = model.newton(corrected, peak, WORDS, eco=False)
            self.assertEqual((default["U"], default["D"], default["unconverged"]), (base["U"], base["D"], False))
            self.assertEqual(model.result_word(0, 0, default) >> 7 & 1, 0)


if __name__ == "__main__":
    unittest.main()

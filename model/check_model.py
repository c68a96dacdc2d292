#!/usr/bin/env python3
import unittest
from pathlib import Path

import numpy as np

import bank_schedule
import make_cases
import sarp_model as model

MINIMUM_SNR_DB = 45.0


def random_patch(seed, amplitude):
    rng = np.random.default_rng(seed)
    samples = rng.integers(-amplitude, amplitude + 1, size=(2, model.PULSES, model.RANGE_BINS))
    range_coeff = np.round(1000 * np.exp(2j * np.pi * rng.random(model.RANGE_BINS)))
    azimuth_coeff = np.round(1000 * np.exp(2j * np.pi * rng.random((16, model.PULSES))))
    return samples[0], samples[1], model.pack_references(range_coeff, azimuth_coeff)


def point_patch():
    samples_i = np.zeros((model.PULSES, model.RANGE_BINS), dtype=np.int64)
    samples_q = np.zeros_like(samples_i)
    samples_i[5, 40] = 12000
    samples_q[20, 200] = -9000
    line = np.arange(model.RANGE_BINS)
    range_coeff = np.round(1000 * np.exp(-1j * np.pi * line ** 2 / model.RANGE_BINS))
    line = np.arange(model.PULSES)
    azimuth_coeff = np.round([1000 * np.exp(-1j * np.pi * (r + 1) * line ** 2 / 64) for r in range(16)])
    return samples_i, samples_q, model.pack_references(range_coeff, azimuth_coeff)


class FastConvolution(unittest.TestCase):

    def test_random_patches(self):
        for seed, amplitude in [(1, 32767), (2, 20000), (3, 300)]:
            with self.subTest(seed=seed):
                snr = model.snr_db(*random_patch(seed, amplitude))
                print(f"random seed {seed} amplitude {amplitude}: snr {snr:.1f} dB")
                self.assertGreater(snr, MINIMUM_SNR_DB)

    def test_point_targets(self):
        snr = model.snr_db(*point_patch())
        print(f"point targets: snr {snr:.1f} dB")
        self.assertGreater(snr, MINIMUM_SNR_DB)

    def test_exponent_restores_scale(self):
        samples_i, samples_q, words = random_patch(4, 32767)
        _, _, loud = model.compress_patch(samples_i, samples_q, words)
        _, _, quiet = model.compress_patch(samples_i >> 6, samples_q >> 6, words)
        self.assertGreater(loud.min(), quiet.min())


class BrokenModel(unittest.TestCase):

    def test_conjugate_twiddles_are_detected(self):
        # the check must reject a model whose forward twiddles have the wrong sign
        saved = model.TWIDDLE_Q.copy()
        try:
            model.TWIDDLE_Q[:] = -saved
            snr = model.snr_db(*random_patch(1, 32767))
        finally:
            model.TWIDDLE_Q[:] = saved
        print(f"conjugated twiddles: snr {snr:.1f} dB")
        self.assertLess(snr, MINIMUM_SNR_DB)


class BankSchedule(unittest.TestCase):

    def test_skewed_banks_meet_the_bounds(self):
        self.assertEqual(bank_schedule.check("skewed", [3, 2], verbose=False), [])

    def test_interleaved_banks_are_rejected(self):
        with self.assertRaises(bank_schedule.ScheduleError):
            bank_schedule.check("interleaved", [3, 2], verbose=False)


class Cases(unittest.TestCase):

    def test_committed_cases_match_the_generator(self):
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name, case in make_cases.cases().items():
            files, _ = make_cases.case_files(*case)
            for file_name, text in files.items():
                with self.subTest(case=name, file=file_name):
                    self.assertEqual((folder / name / file_name).read_text(), text)


if __name__ == "__main__":
    unittest.main(verbosity=2)

# Reference model tests

import filecmp
import io
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

# Start numpy's BLAS with one thread, since the tests need no linear algebra
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

import make_cases
import zone_model as zm
from zone_model import Config

SYNC = 0xA5D17C0E
CASES = ROOT / "tests" / "cases"


# Stream builders, written apart from the case generator's

def header(packet_type, count, tlast=0, sync=SYNC):
    return (tlast, sync << 96 | packet_type << 88 | count << 64)


def config_beat(*slots, tlast=0):
    """One configuration data beat from up to four (address, data) or (address, data, junk) slots."""
    slots = list(slots) + [(0xFF, 0)] * (4 - len(slots))
    data = 0
    for position, entry in enumerate(slots):
        address, value = entry[0], entry[1]
        junk = entry[2] if len(entry) > 2 else 0
        data |= (address << 24 | junk << 16 | value) << (32 * position)
    return (tlast, data)


def config_packet(*beats):
    """A well-formed configuration packet, one data beat for each tuple of slots."""
    result = [header(2, len(beats))]
    for index, slots in enumerate(beats):
        result.append(config_beat(*slots, tlast=int(index == len(beats) - 1)))
    return result


def histogram_data(histograms):
    flat = np.asarray(histograms, dtype=np.int64).reshape(2048, 8)
    words = []
    for beat in range(1024):
        word = 0
        for half in range(2):
            for bin_index in range(8):
                word |= int(flat[2 * beat + half, bin_index]) << (64 * half + 8 * bin_index)
        words.append(word)
    return words


def histogram_frame(histograms):
    data = histogram_data(histograms)
    return [header(1, 1024)] + [(int(n == 1023), word) for n, word in enumerate(data)]


def sample_histograms(seed):
    rng = np.random.default_rng(seed)
    histograms = rng.integers(0, 256, (32, 64, 8))
    histograms[rng.random((32, 64)) < 0.3, 2:] = 0
    return histograms


SETUP = config_packet([(0x5D, 1), (0x53, 40), (0x54, 12), (0x55, 30)],
                      [(0x56, 4), (0x57, 50), (0x58, 16), (0x5A, 100)])


def run(beats):
    optimizer = zm.ZoneOptimizer(trace=True)
    optimizer.run(beats)
    return optimizer


def outcomes(optimizer):
    return [packet.outcome for packet in optimizer.packets]


def first_difference(found, expected):
    """The first differing beat as text, or None. Used instead of a list diff, which takes minutes."""
    for index, (beat, wanted) in enumerate(zip(found, expected)):
        if beat != wanted:
            return f"beat {index}: {beat[0]}:{beat[1]:x} against {wanted[0]}:{wanted[1]:x}"
    if len(found) != len(expected):
        return f"{len(found)} beats against {len(expected)}"
    return None


# Scalar arithmetic

class BacklightTest(unittest.TestCase):

    def test_shift_and_saturation(self):
        self.assertEqual(zm.backlight(3), 0)
        self.assertEqual(zm.backlight(7), 1)
        self.assertEqual(zm.backlight(262139), 65534)
        self.assertEqual(zm.backlight(262140), 65535)
        self.assertEqual(zm.backlight(262144), 65535)
        self.assertEqual(zm.backlight(49 * 255 * 1023), 65535)


class GainTest(unittest.TestCase):

    def test_rounds_half_up(self):
        self.assertEqual(zm.gain(1, 2048), 1)      # 0.5
        self.assertEqual(zm.gain(3, 2048), 2)      # 1.5
        self.assertEqual(zm.gain(5, 4096), 1)      # 1.25
        self.assertEqual(zm.gain(7, 4096), 2)      # 1.75
        self.assertEqual(zm.gain(1, 3), 341)       # 341.33
        self.assertEqual(zm.gain(2, 3), 683)       # 682.67
        self.assertEqual(zm.gain(65535, 65535), 1024)

    def test_cap_boundary(self):
        # 2048 T = 8191 BL is capped, one above the boundary is divided
        self.assertEqual(zm.gain(8191, 2048), 4095)
        self.assertEqual(zm.gain(8191, 2047), 4095)
        self.assertEqual(zm.gain(8191, 2049), 4094)
        self.assertEqual(zm.gain(8190, 2048), 4095)
        self.assertEqual(zm.gain(65535, 16385), 4095)
        self.assertEqual(zm.gain(65535, 16386), 4095)
        self.assertEqual(zm.gain(65535, 16400), 4092)

    def test_zero_backlight_and_target(self):
        self.assertEqual(zm.gain(0, 0), 4095)
        self.assertEqual(zm.gain(65535, 0), 4095)
        self.assertEqual(zm.gain(0, 1), 0)


class ClipEnergyTest(unittest.TestCase):

    def test_threshold_at_one(self):
        histogram = [0, 0, 0, 0, 0, 3, 0, 0]
        codes = [0, 0, 0, 0, 0, 128, 0, 0]
        self.assertEqual(zm.clip_energy(histogram, codes, 2048), 0)
        self.assertEqual(zm.clip_energy(histogram, codes, 2049), 384)
        self.assertEqual(zm.clip_energy(histogram, codes, 0), 0)

    def test_sum_over_bins(self):
        codes = [32 * i + 16 for i in range(8)]
        self.assertEqual(zm.clip_energy([1, 2, 3, 4, 5, 6, 7, 8], codes, 2048), 3735552)

    def test_saturation(self):
        self.assertEqual(zm.clip_energy([91, 0, 0, 0, 0, 0, 0, 0], [227] + [0] * 7, 1967), 16777215)
        self.assertEqual(zm.clip_energy([90, 0, 0, 0, 0, 0, 0, 0], [227] + [0] * 7, 1967), 16592850)
        self.assertEqual(zm.clip_energy([128, 0, 0, 0, 0, 0, 0, 0], [128] + [0] * 7, 3072), 16777215)
        self.assertEqual(zm.clip_energy([255] * 8, [255] * 8, 4095), 16777215)


class HaloTest(unittest.TestCase):

    def test_dark_blocks(self):
        self.assertEqual(zm.halo([5, 3, 0, 0, 0, 0, 0, 0], 2, 1000, 400), 600)
        self.assertEqual(zm.halo([5, 3, 0, 0, 0, 0, 0, 0], 1, 1000, 400), 0)
        self.assertEqual(zm.halo([0, 0, 0, 0, 0, 0, 0, 1], 7, 1000, 400), 0)
        self.assertEqual(zm.halo([9, 9, 9, 9, 9, 9, 9, 0], 7, 1000, 400), 600)

    def test_dark_bin_zero(self):
        self.assertEqual(zm.halo([0] * 8, 0, 1000, 0), 1000)
        self.assertEqual(zm.halo([1] + [0] * 7, 0, 1000, 0), 0)

    def test_floor(self):
        self.assertEqual(zm.halo([0] * 8, 1, 400, 400), 0)
        self.assertEqual(zm.halo([0] * 8, 1, 399, 400), 0)
        self.assertEqual(zm.halo([0] * 8, 1, 65535, 0), 65535)


class ErrorSumTest(unittest.TestCase):

    def test_shifts(self):
        self.assertEqual(zm.error_sum(3, 1, 5, 0, 0, 0), 7)
        self.assertEqual(zm.error_sum(1, 0, 10, 3, 2, 7), 5)
        self.assertEqual(zm.error_sum(0, 0, 0, 255, 31, 65535), 0)
        self.assertEqual(zm.error_sum(0, 0, 0, 3, 1, 3), -4)

    def test_signed_saturation(self):
        self.assertEqual(zm.error_sum(1, 0, 32767, 0, 0, 0), 32767)
        self.assertEqual(zm.error_sum(1, 0, 32768, 0, 0, 0), 32767)
        self.assertEqual(zm.error_sum(0, 0, 0, 1, 0, 32768), -32768)
        self.assertEqual(zm.error_sum(0, 0, 0, 1, 0, 32769), -32768)
        self.assertEqual(zm.error_sum(255, 0, 16777215, 0, 0, 0), 32767)
        self.assertEqual(zm.error_sum(255, 16, 16777215, 0, 0, 0), 32767)
        self.assertEqual(zm.error_sum(255, 16, 16777215, 255, 0, 65535), -32768)
        self.assertEqual(zm.error_sum(255, 16, 16777215, 255, 9, 65535), 32640)


class StepTest(unittest.TestCase):

    def test_arithmetic_shift_of_negatives(self):
        self.assertEqual(zm.step(100, 1, -1, 1), 99)
        self.assertEqual(zm.step(100, 3, -5, 2), 96)
        self.assertEqual(zm.step(100, 3, 5, 2), 103)
        self.assertEqual(zm.step(100, 255, -(1 << 29), 31), 36)

    def test_clamp_on_full_width(self):
        self.assertEqual(zm.step(1000, 1, 23, 0), 1023)
        self.assertEqual(zm.step(1000, 1, 24, 0), 1023)
        self.assertEqual(zm.step(5, 1, -5, 0), 0)
        self.assertEqual(zm.step(0, 1, -1, 0), 0)
        self.assertEqual(zm.step(1023, 255, (1 << 29) - 1, 0), 1023)
        self.assertEqual(zm.step(0, 255, -(1 << 29), 0), 0)
        self.assertEqual(zm.step(512, 1, 1024, 0), 1023)


class FilterTest(unittest.TestCase):

    def test_identity(self):
        for x in (0, 1, 511, 512, 1023):
            self.assertEqual(zm.filter_output(1024, 0, 0, x, 77, 999), x)

    def test_rounding_half_up(self):
        self.assertEqual(zm.filter_output(512, 0, 0, 1, 0, 0), 1)
        self.assertEqual(zm.filter_output(511, 0, 0, 1, 0, 0), 0)
        self.assertEqual(zm.filter_output(1536, -512, 0, 1, 2, 0), 1)
        self.assertEqual(zm.filter_output(256, 256, -512, 100, 200, 300), 225)

    def test_negative_sums_clamp_to_zero(self):
        self.assertEqual(zm.filter_output(0, 0, 512, 0, 0, 1), 0)
        self.assertEqual(zm.filter_output(0, 0, 513, 0, 0, 1), 0)
        self.assertEqual(zm.filter_output(-2048, 0, 0, 1023, 0, 0), 0)
        self.assertEqual(zm.filter_output(2047, -2048, 0, 1023, 1023, 0), 0)

    def test_negative_sums_round_down(self):
        # Pre-clamp value of (sum + 512) >> 10 for sums of -512, -513 and -1537
        levels = np.ones((32, 64), dtype=np.int64)
        zeros = np.zeros((32, 64), dtype=np.int64)
        for a1, expected in ((512, 0), (513, -1), (1537, -2)):
            detail = zm.update_pass_detail(levels, zeros, zeros, Config(b0=0, a1=a1))
            self.assertTrue((detail["filter_raw"] == expected).all(), f"a1 = {a1}")
            self.assertTrue((detail["y"] == 0).all())

    def test_clamp_high(self):
        self.assertEqual(zm.filter_output(2047, 2047, -2048, 1023, 1023, 1023), 1023)
        self.assertEqual(zm.filter_output(2047, 0, 0, 513, 0, 0), 1023)


# Kernel passes

def naive_kernel_sum(values, weight, row, column, transposed=False):
    total = 0
    for dy in range(-3, 4):
        for dx in range(-3, 4):
            if 0 <= row + dy < 32 and 0 <= column + dx < 64:
                tap = (-dy, -dx) if transposed else (dy, dx)
                total += weight[7 * (tap[0] + 3) + tap[1] + 3] * int(values[row + dy][column + dx])
    return total


def random_config(rng, weight_shift):
    return Config(weight=(rng.integers(0, 256, 49) >> weight_shift) * (rng.random(49) < 0.5),
                  bin_code=rng.integers(0, 256, 8), target=int(rng.integers(0, 65536)),
                  dark_bin=int(rng.integers(0, 8)), halo_floor=int(rng.integers(0, 65536)),
                  alpha=int(rng.integers(0, 256)), clip_shift=int(rng.integers(0, 32)),
                  beta=int(rng.integers(0, 256)), halo_shift=int(rng.integers(0, 32)),
                  mu=int(rng.integers(0, 256)), step_shift=int(rng.integers(0, 32)),
                  b0=int(rng.integers(-2048, 2048)), b1=int(rng.integers(-2048, 2048)),
                  a1=int(rng.integers(-2048, 2048)))


class KernelTest(unittest.TestCase):

    def test_edges_of_uniform_kernel(self):
        config = Config(weight=[1] * 49)
        backlight, _, _ = zm.gain_pass(np.full((32, 64), 100), np.zeros((32, 64, 8)), config)
        self.assertEqual(backlight[0, 0], 400)
        self.assertEqual(backlight[0, 1], 500)
        self.assertEqual(backlight[0, 3], 700)
        self.assertEqual(backlight[15, 0], 700)
        self.assertEqual(backlight[3, 3], 1225)
        self.assertEqual(backlight[31, 63], 400)
        self.assertEqual(backlight[30, 61], 750)

    def test_zones_off_the_grid_read_zero(self):
        weight = [0] * 49
        weight[zm.weight_address(-1, 2)] = 8
        backlight, _ = zm.closing_pass(np.full((32, 64), 100), Config(weight=weight))
        self.assertTrue((backlight[0, :] == 0).all())
        self.assertTrue((backlight[:, 62:] == 0).all())
        self.assertTrue((backlight[1:, :62] == 200).all())

    def test_asymmetric_kernel(self):
        weight = [0] * 49
        weight[zm.weight_address(-1, 2)] = 8
        config = Config(weight=weight)
        levels = np.zeros((32, 64), dtype=np.int64)
        levels[10, 20] = 100
        backlight, gain = zm.closing_pass(levels, config)
        self.assertEqual(backlight[11, 18], 200)
        self.assertEqual(int(backlight.sum()), 200)
        self.assertEqual(gain[11, 18], 4095)
        self.assertEqual(gain[0, 0], 4095)

    def test_transposed_kernel_in_gather(self):
        weight = [0] * 49
        weight[zm.weight_address(-1, 2)] = 8
        config = Config(weight=weight, mu=1, step_shift=4)
        errors = np.zeros((32, 64), dtype=np.int64)
        errors[10, 20] = 1000
        levels = np.full((32, 64), 500)
        new_levels, history = zm.update_pass(levels, levels, errors, config)
        self.assertEqual(history[9, 22], 1000)
        self.assertEqual(new_levels[9, 22], 1000)
        self.assertEqual(history[11, 18], 500)
        self.assertEqual(int((new_levels != 500).sum()), 1)

    def test_gather_off_the_grid(self):
        weight = [0] * 49
        weight[zm.weight_address(-1, 2)] = 8
        config = Config(weight=weight, mu=1)
        errors = np.zeros((32, 64), dtype=np.int64)
        errors[0, 1] = -50
        levels = np.full((32, 64), 500)
        new_levels, _ = zm.update_pass(levels, levels, errors, config)
        self.assertTrue((new_levels == 500).all())

    def test_passes_match_scalar_functions(self):
        rng = np.random.default_rng(7)
        for trial, weight_shift in enumerate((4, 4, 3, 0)):
            config = random_config(rng, weight_shift)
            levels = rng.integers(0, 1024, (32, 64))
            history = rng.integers(0, 1024, (32, 64))
            histograms = sample_histograms(trial)
            backlight, gain, errors = zm.gain_pass(levels, histograms, config)
            new_levels, new_history = zm.update_pass(levels, history, errors, config)
            closing_backlight, closing_gain = zm.closing_pass(new_levels, config)
            for block in rng.choice(2048, 160, replace=False).tolist() + [0, 63, 1984, 2047]:
                row, column = divmod(block, 64)
                with self.subTest(trial=trial, block=block):
                    bl = zm.backlight(naive_kernel_sum(levels, config.weight, row, column))
                    g = zm.gain(config.target, bl)
                    histogram = histograms[row, column].tolist()
                    energy = zm.clip_energy(histogram, config.bin_code, g)
                    halo_value = zm.halo(histogram, config.dark_bin, bl, config.halo_floor)
                    error = zm.error_sum(config.alpha, config.clip_shift, energy, config.beta, config.halo_shift,
                                         halo_value)
                    self.assertEqual((backlight[row, column], gain[row, column], errors[row, column]), (bl, g, error))
                    gather = naive_kernel_sum(errors, config.weight, row, column, transposed=True)
                    x = zm.step(int(levels[row, column]), config.mu, gather, config.step_shift)
                    y = zm.filter_output(config.b0, config.b1, config.a1, x, int(history[row, column]),
                                         int(levels[row, column]))
                    self.assertEqual((new_levels[row, column], new_history[row, column]), (y, x))
                    bl = zm.backlight(naive_kernel_sum(new_levels, config.weight, row, column))
                    self.assertEqual((closing_backlight[row, column], closing_gain[row, column]),
                                     (bl, zm.gain(config.target, bl)))


# Registers

class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        config = Config()
        self.assertEqual(config.weight[24], 0x80)
        self.assertEqual(sum(config.weight), 0x80)
        self.assertEqual(config.bin_code, [16, 48, 80, 112, 144, 176, 208, 240])
        self.assertEqual((config.target, config.dark_bin, config.b0, config.level_init, config.iterations),
                         (16384, 1, 1024, 512, 12))

    def test_width_and_sign(self):
        config = Config()
        self.assertTrue(config.write(0x18, 0x1234))
        self.assertEqual(config.weight[24], 0x34)
        config.write(0x51, 0xFFF9)
        self.assertEqual(config.dark_bin, 1)
        config.write(0x59, 0x0800)
        self.assertEqual(config.b0, -2048)
        config.write(0x5A, 0xF7FF)
        self.assertEqual(config.b1, 2047)
        config.write(0x5B, 0x0FFF)
        self.assertEqual(config.a1, -1)
        config.write(0x5C, 0xFC00 | 300)
        self.assertEqual(config.level_init, 300)
        config.write(0x54, 0x003F)
        self.assertEqual(config.clip_shift, 31)

    def test_iterations_clamp(self):
        for data, stored in ((0, 1), (1, 1), (7, 7), (12, 12), (13, 12), (15, 12)):
            config = Config()
            config.write(0x5D, data)
            self.assertEqual(config.iterations, stored, f"write {data}")

    def test_unmapped_addresses(self):
        config = Config()
        for address in (0x31, 0x3F, 0x48, 0x4F, 0x5E, 0x80, 0xC0, 0xFE):
            self.assertFalse(config.write(address, 0xFFFF))
        self.assertEqual(config, Config())


# Decoder and streams

class StreamTest(unittest.TestCase):

    def test_frame_streams(self):
        histograms = sample_histograms(1)
        optimizer = run(SETUP + histogram_frame(histograms))
        config = optimizer.frames[0].config
        levels = np.full((32, 64), 512)
        _, _, errors = zm.gain_pass(levels, histograms, config)
        levels, _ = zm.update_pass(levels, levels, errors, config)
        backlight, gain = zm.closing_pass(levels, config)
        self.assertEqual(len(optimizer.level_out), 512)
        self.assertEqual(len(optimizer.field_out), 1024)
        self.assertEqual([tlast for tlast, _ in optimizer.level_out], [0] * 511 + [1])
        self.assertEqual([tlast for tlast, _ in optimizer.field_out], [0] * 1023 + [1])
        flat_levels = levels.reshape(-1)
        for beat in (0, 1, 200, 511):
            data = optimizer.level_out[beat][1]
            for zone in range(4):
                self.assertEqual((data >> (16 * zone)) & 0xFFFF, flat_levels[4 * beat + zone])
        flat_backlight, flat_gain = backlight.reshape(-1), gain.reshape(-1)
        for beat in (0, 1, 500, 1023):
            data = optimizer.field_out[beat][1]
            for half in range(2):
                block = 2 * beat + half
                word = (data >> (32 * half)) & 0xFFFFFFFF
                self.assertEqual(word, flat_gain[block] << 16 | flat_backlight[block])
        self.assertTrue((flat_levels != 512).any())

    def test_histogram_layout(self):
        histograms = np.zeros((32, 64, 8), dtype=np.int64)
        histograms[0, 1, 7] = 0xAB
        histograms[31, 63, 0] = 0xCD
        data = histogram_data(histograms)
        self.assertEqual(data[0], 0xAB << 120)
        self.assertEqual(data[1023], 0xCD << 64)
        self.assertTrue((zm.histograms_from_beats(data) == histograms).all())

    def test_wrong_sync_drops_to_tlast(self):
        # The drop swallows a well-formed configuration packet inside it
        bad = [header(2, 2, sync=SYNC ^ 0x80000000)] + config_packet([(0x57, 0), (0x50, 1)])
        optimizer = run(SETUP + bad + histogram_frame(sample_histograms(2)))
        self.assertEqual(outcomes(optimizer), ["config", "bad sync", "frame"])
        self.assertEqual(optimizer.packets[1].last_beat, len(SETUP) + 2)
        self.assertEqual(optimizer.frames[0].config.mu, 50)

    def test_unknown_type(self):
        for packet_type in (0x00, 0x03, 0xFF):
            with self.subTest(packet_type=packet_type):
                bad = [header(packet_type, 1), config_beat((0x57, 0), tlast=1)]
                optimizer = run(SETUP + bad + histogram_frame(sample_histograms(2)))
                self.assertEqual(outcomes(optimizer), ["config", "unknown type", "frame"])
                self.assertEqual(optimizer.frames[0].config.mu, 50)

    def test_illegal_counts(self):
        for packet_type, count in ((1, 512), (1, 1023), (1, 1025), (2, 0), (2, 65)):
            with self.subTest(packet_type=packet_type, count=count):
                bad = [header(packet_type, count), config_beat((0x57, 0)), config_beat((0x57, 1), tlast=1)]
                optimizer = run(SETUP + bad + histogram_frame(sample_histograms(2)))
                self.assertEqual(outcomes(optimizer), ["config", "bad count", "frame"])
                self.assertEqual(optimizer.frames[0].config.mu, 50)

    def test_illegal_header_with_tlast_ends_drop(self):
        bad = [header(2, 0, tlast=1), header(3, 5, tlast=1), header(1, 5, sync=0, tlast=1)]
        optimizer = run(SETUP + bad + config_packet([(0x57, 77)]) + histogram_frame(sample_histograms(2)))
        self.assertEqual(outcomes(optimizer), ["config", "bad count", "unknown type", "bad sync", "config", "frame"])
        self.assertEqual(optimizer.frames[0].config.mu, 77)

    def test_histogram_early_tlast(self):
        early = histogram_frame(sample_histograms(3))[:701]
        early[-1] = (1, early[-1][1])
        good = histogram_frame(sample_histograms(2))
        optimizer = run(SETUP + early + good)
        reference = run(SETUP + good)
        self.assertEqual(outcomes(optimizer), ["config", "early tlast", "frame"])
        self.assertIsNone(first_difference(optimizer.level_out, reference.level_out))
        self.assertIsNone(first_difference(optimizer.field_out, reference.field_out))

    def test_tlast_on_legal_header(self):
        for packet_type, count in ((1, 1024), (2, 1), (2, 64)):
            with self.subTest(packet_type=packet_type):
                optimizer = run(SETUP + [header(packet_type, count, tlast=1)] + config_packet([(0x57, 77)])
                                + histogram_frame(sample_histograms(2)))
                self.assertEqual(outcomes(optimizer), ["config", "early tlast", "config", "frame"])
                self.assertEqual(optimizer.frames[0].config.mu, 77)

    def test_histogram_late_tlast(self):
        # The lost tlast also costs the configuration packet that follows
        late = histogram_frame(sample_histograms(3))
        late[-1] = (0, late[-1][1])
        follow = config_packet([(0x57, 0)])
        optimizer = run(SETUP + late + follow + histogram_frame(sample_histograms(2)))
        self.assertEqual(outcomes(optimizer), ["config", "late tlast", "frame"])
        self.assertEqual(len(optimizer.frames), 1)
        self.assertEqual(optimizer.frames[0].config.mu, 50)

    def test_config_early_tlast(self):
        packet = [header(2, 3), config_beat((0x57, 11), (0x50, 1000)), config_beat((0x58, 3), tlast=1)]
        optimizer = run(SETUP + packet + histogram_frame(sample_histograms(2)))
        self.assertEqual(outcomes(optimizer), ["config", "early tlast", "frame"])
        config = optimizer.frames[0].config
        self.assertEqual((config.mu, config.target, config.step_shift), (11, 1000, 16))

    def test_config_late_tlast(self):
        packet = [header(2, 2), config_beat((0x57, 11)), config_beat((0x58, 3)), config_beat((0x50, 1000), tlast=1)]
        optimizer = run(SETUP + packet + histogram_frame(sample_histograms(2)))
        self.assertEqual(outcomes(optimizer), ["config", "late tlast", "frame"])
        config = optimizer.frames[0].config
        self.assertEqual((config.mu, config.target, config.step_shift), (11, 16384, 16))

    def test_config_slots(self):
        packet = config_packet([(0xFF, 0x57), (0x57, 1, 0xFF), (0x57, 2), (0x31, 9)],
                               [(0x80, 0x7F), (0x48, 1), (0x50, 0x1234, 0xA5), (0xFF, 0xFFFF)],
                               [(0x51, 0xFFFA), (0x5E, 3)])
        optimizer = run(SETUP + packet + histogram_frame(sample_histograms(2)))
        config = optimizer.frames[0].config
        self.assertEqual((config.mu, config.target, config.dark_bin), (2, 0x1234, 2))
        self.assertEqual(config.weight, Config().weight)
        self.assertEqual(config.bin_code, Config().bin_code)
        self.assertEqual(optimizer.packets[1].writes, [(0x57, 1), (0x57, 2), (0x50, 0x1234), (0x51, 0xFFFA)])

    def test_active_copied_at_frame_start(self):
        first = sample_histograms(4)
        beats = SETUP + histogram_frame(first) + config_packet([(0x50, 30000)]) + histogram_frame(first)
        beats += config_packet([(0x50, 5)])
        optimizer = run(beats)
        self.assertEqual([frame.config.target for frame in optimizer.frames], [16384, 30000])
        self.assertEqual(optimizer.shadow.target, 5)
        self.assertEqual(len(optimizer.level_out), 1024)

    def test_initialization_on_first_frame_only(self):
        histograms = sample_histograms(5)
        beats = SETUP + config_packet([(0x5C, 300)]) + histogram_frame(histograms)
        beats += config_packet([(0x5C, 900)]) + histogram_frame(histograms)
        optimizer = run(beats)
        first, second = optimizer.frames
        self.assertTrue(first.initialized)
        self.assertTrue((first.start_levels == 300).all())
        self.assertFalse(second.initialized)
        self.assertTrue((second.start_levels == first.levels).all())
        self.assertTrue((second.passes[1][1]["history_in"] == first.history).all())

    def test_iteration_count(self):
        for data, passes in ((0, 3), (3, 7), (15, 25)):
            with self.subTest(data=data):
                optimizer = run(SETUP + config_packet([(0x5D, data)]) + histogram_frame(sample_histograms(6)))
                self.assertEqual(len(optimizer.frames[0].passes), passes)

    def test_open_packet_at_end(self):
        partial = histogram_frame(sample_histograms(6))[:500]
        optimizer = run(SETUP + partial)
        self.assertEqual(optimizer.frames, [])
        self.assertEqual(optimizer.level_out, [])


# Committed cases

class CaseFilesTest(unittest.TestCase):

    def test_cases_are_current(self):
        names = list(make_cases.CASES)
        with tempfile.TemporaryDirectory() as folder, redirect_stdout(io.StringIO()):
            self.assertEqual(make_cases.main(["--out", folder]), 0)
            for name in names:
                for file in ("stimulus.hex", "expected_level.hex", "expected_field.hex", "counts.hex"):
                    with self.subTest(case=name, file=file):
                        committed = CASES / name / file
                        self.assertTrue(committed.is_file(), f"{committed} is missing")
                        self.assertTrue(filecmp.cmp(committed, Path(folder) / name / file, shallow=False),
                                        f"{committed} differs from the generator's output")

    def test_cases_replay(self):
        for name in make_cases.CASES:
            with self.subTest(case=name):
                case = zm.read_case(CASES / name)
                level_out, field_out = zm.run_stream(case["stimulus"])
                self.assertIsNone(first_difference(level_out, case["level"]))
                self.assertIsNone(first_difference(field_out, case["field"]))
                self.assertEqual(case["counts"], [len(case["stimulus"]), len(level_out), len(field_out)])
                self.assertGreater(len(level_out), 0)

    def test_trace_runs(self):
        output = io.StringIO()
        with redirect_stdout(output):
            status = zm.main(["--trace", str(CASES / "short"), "--pass", "gain1", "--block", "65"])
        self.assertEqual(status, 0)
        self.assertIn("expected level stream: match", output.getvalue())
        self.assertIn("expected field stream: match", output.getvalue())
        self.assertIn("counts: match", output.getvalue())
        self.assertIn("frame 0 gain1 block 65 (row 1, column 1)", output.getvalue())


if __name__ == "__main__":
    unittest.main(verbosity=2)

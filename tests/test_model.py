"""Self-checks of the reference model and the committed vector cases."""

import filecmp
import os
import shutil
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from gusset_model import (  # noqa: E402
    FFE_TAPS,
    AmbiguousCase, Config, Cycle, GussetModel, equalize_burst, estimate, llr, parse_cycle, prbs_bits,
    sat6, sat9, sat17, trunc_div, word_value,
)

CASES = os.path.join(ROOT, "tests", "cases")

DEFAULT_TAPS = [64 if k == (FFE_TAPS - 1) // 2 else 0 for k in range(FFE_TAPS)]


def quiet(count, value=0):
    return [Cycle(samples=(value,) * 12) for _ in range(count)]


def small_config(**changes):
    config = Config(preamble=16, cw_len=4, train=0x0342, ref_level=128, prbs_seed=0x7F,
                    llr_gain=32, desc_window=20)
    for name, value in changes.items():
        setattr(config, name, value)
    return config


def place(stimulus, line, **fields):
    cycle = stimulus[line]
    for name, value in fields.items():
        setattr(cycle, name, value)


# Arithmetic

def test_saturation_and_division():
    assert sat6(31) == 31 and sat6(32) == 31 and sat6(-33) == -32
    assert sat9(300) == 255 and sat9(-300) == -256
    assert sat17(70000) == 65535 and sat17(-70000) == -65536
    assert trunc_div(-7, 2) == -3 and trunc_div(7, 2) == 3 and trunc_div(7, -2) == -3


def test_prbs_first_bits_and_period():
    assert prbs_bits(0x7F, 14) == [0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1]
    bits = prbs_bits(0x7F, 254)
    assert bits[:127] == bits[127:]
    assert all(bits[:p] + bits[p:127] != bits[127 - p:127] + bits[:127 - p] for p in range(1, 127))
    assert prbs_bits(0x00, 20) == [0] * 20


def test_equalizer_rounds_by_floor():
    config = small_config(train=0x0242)
    seed = [1, -2, 64, -8, 3]
    base = 12 * 5 + 4

    def first_symbol(window):
        samples = [0] * (12 * 40)
        samples[base - 2:base + 3] = window
        return equalize_burst(samples, 5, 17, config, seed).equalized[4]

    # 3 + 10 + 640 - 56 - 3 = 594 and (594 + 4) >>> 3 = 74
    assert first_symbol([-1, 7, 10, -5, 3]) == 74
    # (-594 + 4) >>> 3 = -74, where truncation would give -73
    assert first_symbol([1, -7, -10, 5, -3]) == -74
    # 588 + 4 = 592 lands exactly on 74
    assert first_symbol([-3, 7, 10, -5, 3]) == 74
    assert first_symbol([3, -7, -10, 5, -3]) == -73


def test_equalizer_saturates():
    config = small_config(train=0x0242)
    samples = [31] * (12 * 40)
    training = equalize_burst(samples, 5, 17, config, [0, 0, 64, 64, 0])
    assert training.equalized[0] == 255


def test_training_loop_delay_is_eight():
    # Every sample is +16, so y = 128 and e >= 0 for every symbol: each update
    # is -12 on every tap and on the DC term with MU = MU_DC = 0.
    config = small_config(train=0x0300)
    samples = [16] * (12 * 60)
    training = equalize_burst(samples, 10, 17, config, DEFAULT_TAPS)
    for j in range(8):
        assert training.equalized[12 * j:12 * j + 12] == [128] * 12
    # Centre tap 63, the others -1 and DC -1: with 5 taps 16 * 59 = 944 and (944 + 4) >>> 3 - 1 = 117
    tap_sum = 16 * (63 - (FFE_TAPS - 1))
    assert training.equalized[12 * 8:12 * 9] == [((tap_sum + 4) >> 3) - 1] * 12


def test_training_final_taps_after_short_payload():
    config = small_config(train=0x0300)
    samples = [16] * (12 * 60)
    long_run = equalize_burst(samples, 10, 40, config, DEFAULT_TAPS)
    short_run = equalize_burst(samples, 10, 17, config, DEFAULT_TAPS)
    assert short_run.final_taps == long_run.final_taps
    assert long_run.final_taps != DEFAULT_TAPS


def hand_counts():
    counts = [[[0] * 4 for _ in range(64)] for _ in range(12)]

    def put(lane, level, pattern, number):
        counts[lane][level + 32][pattern] += number

    put(0, -16, 0, 2)
    put(3, -15, 0, 1)
    put(0, 15, 1, 2)
    put(5, 16, 1, 2)
    put(0, -14, 2, 2)
    put(11, 17, 3, 1)
    put(0, 15, 3, 1)
    return counts


def test_estimate_hand_example():
    result = estimate(hand_counts(), 4)
    assert result.count == [3, 4, 2, 2]
    assert result.first == [-47, 62, -28, 32]
    assert result.second == [737, 962, 392, 514]
    # trunc(-752 / 3) = -250, where floor would give -251
    assert result.mean == [-250, 248, -224, 256]
    assert result.spread == [172 + 256, 0 + 512]
    assert result.variance == [61, 128]
    assert result.offset == [-1, 16]
    assert result.delta == [498, 480]
    # 498 * 4 * 64 / 61 = 2089.97 and 480 * 4 * 64 / 128 = 960
    assert result.scale == [2089, 960]


def test_estimate_limits():
    counts = [[[0] * 4 for _ in range(64)] for _ in range(12)]
    counts[0][32 - 16][0] = 11
    counts[0][32 - 15][0] = 5
    counts[0][32 + 15][1] = 1
    result = estimate(counts, 32)
    assert result.mean[:2] == [-251, 240]
    # (-251 + 240) >>> 1 = -6, where truncation would give -5
    assert result.offset[0] == -6
    assert result.variance[0] == (5 * 11 * 11 + 11 * 5 * 5) // 17
    assert result.mean[2:] == [0, 0] and result.variance[1] == 0 and result.scale[1] == 0

    counts = [[[0] * 4 for _ in range(64)] for _ in range(12)]
    counts[2][32 - 10][0] = 4
    counts[2][32 + 10][1] = 4
    counts[4][32 + 10][2] = 3
    counts[4][32 - 10][3] = 3
    result = estimate(counts, 32)
    assert result.variance == [0, 0]
    assert result.scale == [4095, 0]


def test_llr_hand_example():
    result = estimate(hand_counts(), 4)
    # (20 - 16) * 960 + 512 = 4352, >>> 10 = 4
    assert llr(10, 5, result) == 4
    # (-6 - 16) * 960 + 512 = -20608, >>> 10 = -21
    assert llr(-3, 0, result) == -21
    # (-6 + 1) * 2089 + 512 = -9933, >>> 10 = -10
    assert llr(-3, -1, result) == -10
    assert llr(255, 0, result) == 31 and llr(-256, 0, result) == -32


# Descriptors and bursts

def descriptor(onu, length):
    return (length << 8) | onu


def test_descriptor_window_edges():
    stimulus = quiet(340)
    place(stimulus, 2, desc_push=1, desc_data=descriptor(0x11, 4))
    place(stimulus, 9, rx_start=1)
    place(stimulus, 97, desc_push=1, desc_data=descriptor(0x12, 4))
    place(stimulus, 105, rx_start=1)
    place(stimulus, 121, strobe=1)
    place(stimulus, 110, desc_push=1, desc_data=descriptor(0x13, 4))
    place(stimulus, 181, desc_push=1, desc_data=descriptor(0x14, 4))
    place(stimulus, 201, rx_start=1)
    place(stimulus, 217, strobe=1)
    place(stimulus, 290, desc_push=1, desc_data=descriptor(0x15, 4))
    place(stimulus, 311, rx_start=1)
    result = GussetModel(small_config()).run(stimulus)

    assert [burst.age for burst in result.bursts] == [7, 8, 20, None]
    assert [burst.fate for burst in result.bursts] == ["no_desc", "full", "full", "no_desc"]
    assert result.accepted == [2, 97, 110, 181, 290]
    assert result.counters == {"desc_stale": 2, "desc_late": 1, "no_desc": 2, "rx_ignored": 0,
                               "queue_full": 0, "overflow": 0, "bursts": 2}
    ready = result.ready
    assert ready[2] == 1 and ready[3] == 0
    assert ready[9] == 0 and ready[10] == 0 and ready[11] == 1
    assert ready[106] == 0 and ready[107] == 1
    assert ready[131] == 0 and ready[132] == 1
    assert ready[311] == 0 and ready[312] == 1
    assert [word.onu for word in result.words] == [0x12] * 4 + [0x14] * 4
    assert [word.first_burst for word in result.words] == [1, 0, 0, 0] * 2
    assert [word.first_codeword for word in result.words] == [1, 0, 0, 0] * 2


def test_descriptor_queued_behind_held_one():
    stimulus = quiet(200)
    place(stimulus, 5, desc_push=1, desc_data=descriptor(0x21, 2))
    place(stimulus, 6, desc_push=1, desc_data=descriptor(0x22, 2))
    place(stimulus, 20, rx_start=1)
    place(stimulus, 36, strobe=1)
    result = GussetModel(small_config(desc_window=100)).run(stimulus)
    assert result.accepted == [5, 22]
    assert result.ready[21] == 0 and result.ready[22] == 1 and result.ready[23] == 0


def test_rx_start_rules():
    stimulus = quiet(400)
    place(stimulus, 10, rx_start=1)
    place(stimulus, 105, rx_start=1)
    place(stimulus, 106, rx_start=1)
    place(stimulus, 150, desc_push=1, desc_data=descriptor(0x31, 90))
    place(stimulus, 201, rx_start=1)
    place(stimulus, 202, rx_start=1)
    place(stimulus, 218, strobe=1)
    place(stimulus, 307, rx_start=1)
    place(stimulus, 308, rx_start=1)
    config = small_config(cw_len=90, desc_window=100)
    result = GussetModel(config).run(stimulus)
    # 80-cycle rule: 10 + 16 + 80 = 106 and 106 + 16 + 80 = 202; payload rule: 202 + 16 + 90 = 308
    assert result.ignored == [105, 201, 307]
    assert [burst.start for burst in result.bursts] == [10, 106, 202, 308]
    assert [burst.fate for burst in result.bursts] == ["no_desc", "no_desc", "full", "no_desc"]
    assert result.bursts[2].age == 52
    assert result.counters["rx_ignored"] == 3 and result.counters["no_desc"] == 3


def test_queue_full_and_overflow():
    stimulus = quiet(1400)
    for index in range(5):
        start = 10 + 100 * index
        place(stimulus, start - 10, desc_push=1, desc_data=descriptor(0x40 + index, 2))
        place(stimulus, start, rx_start=1)
    for index in range(4):
        place(stimulus, 560 + index, strobe=1)
    place(stimulus, 590, desc_push=1, desc_data=descriptor(0x50, 300))
    place(stimulus, 600, rx_start=1)
    for index in range(3):
        place(stimulus, 960 + 100 * index, strobe=1)
    result = GussetModel(small_config(cw_len=100, desc_window=100)).run(stimulus)
    assert [burst.fate for burst in result.bursts] == ["full"] * 4 + ["queue_full", "full"]
    assert result.bursts[-1].accepted == 256
    assert result.counters["queue_full"] == 1 and result.counters["overflow"] == 1
    assert result.counters["bursts"] == 5
    assert [word.onu for word in result.words] == [0x40] * 2 + [0x41] * 2 + [0x42] * 2 + [0x43] * 2 + [0x50] * 256
    assert sum(word.first_codeword for word in result.words) == 4 + 3


def test_grants_beyond_fifteen_are_lost():
    def run(codewords):
        stimulus = quiet(200)
        for index in range(20):
            place(stimulus, 2 + index, strobe=1)
        place(stimulus, 30, desc_push=1, desc_data=descriptor(0x60, codewords))
        place(stimulus, 40, rx_start=1)
        return GussetModel(small_config(cw_len=1, desc_window=100)).run(stimulus)

    assert len(run(15).words) == 15
    with pytest.raises(AmbiguousCase):
        run(16)


def test_latency_dependent_queue_is_refused():
    stimulus = quiet(700)
    for index in range(5):
        start = 10 + 100 * index
        place(stimulus, start - 10, desc_push=1, desc_data=descriptor(0x40 + index, 2))
        place(stimulus, start, rx_start=1)
    place(stimulus, 400, strobe=1)
    with pytest.raises(AmbiguousCase):
        GussetModel(small_config(cw_len=100, desc_window=100)).run(stimulus)


# Seeds

def test_seed_write_back_and_defaults():
    stimulus = quiet(400)
    for value in range(len(stimulus)):
        stimulus[value].samples = tuple((value * 7 + lane * 5) % 41 - 20 for lane in range(12))
    place(stimulus, 0, desc_push=1, desc_data=descriptor(0x01, 4))
    place(stimulus, 10, rx_start=1)
    place(stimulus, 26, strobe=1)
    place(stimulus, 100, desc_push=1, desc_data=descriptor(0x01, 4))
    place(stimulus, 110, rx_start=1)
    place(stimulus, 126, strobe=1)
    invalid = (5 << 18) | (3 << 9)
    model = GussetModel(small_config(desc_window=100), seeds={0x01: invalid})
    result = model.run(stimulus)
    first, second = result.bursts
    assert first.seed_taps == DEFAULT_TAPS
    assert second.seed_taps == first.training.final_taps
    word = result.seeds.words[0x01]
    assert word >> 63 == 1
    assert word & ((1 << 63) - (1 << 45)) == 0

    model = GussetModel(small_config(desc_window=100, train=0x0142), seeds={0x01: invalid})
    result = model.run(stimulus)
    assert result.seeds.words[0x01] == invalid
    assert result.bursts[1].seed_taps == DEFAULT_TAPS


# Committed cases

def differences(expected, found):
    comparison = filecmp.dircmp(expected, found)
    problems = comparison.left_only + comparison.right_only + comparison.funny_files
    for name in comparison.common_files:
        if not filecmp.cmp(os.path.join(expected, name), os.path.join(found, name), shallow=False):
            problems.append(name)
    for name, sub in comparison.subdirs.items():
        problems += [os.path.join(name, item) for item in differences(os.path.join(expected, name),
                                                                       os.path.join(found, name))]
    return sorted(problems)


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.main(["--out", folder])
        for case in gen_cases.CASES:
            assert differences(os.path.join(CASES, case), os.path.join(folder, case)) == [], case


def test_stale_case_is_detected():
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "short")
        shutil.copytree(os.path.join(CASES, "short"), copy)
        target = os.path.join(copy, "expect.hex")
        with open(target) as handle:
            lines = handle.readlines()
        lines[5] = lines[5].replace(lines[5][0], "f" if lines[5][0] != "f" else "e", 1)
        with open(target, "w") as handle:
            handle.writelines(lines)
        os.remove(os.path.join(copy, "ready.hex"))
        assert differences(os.path.join(CASES, "short"), copy) == ["expect.hex", "ready.hex"]


def read_hex(case, name):
    with open(os.path.join(CASES, case, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("case", sorted(gen_cases.CASES))
def test_committed_stimulus_replays(case):
    config = Config()
    for value in read_hex(case, "setup.hex"):
        config.write(value >> 16, value & 0xFFFF)
    seeds = {value >> 64: value & ((1 << 64) - 1) for value in read_hex(case, "seeds.hex")}
    stimulus = [parse_cycle(value) for value in read_hex(case, "stim.hex")]
    result = GussetModel(config, FFE_TAPS, seeds).run(stimulus)
    assert [word_value(word) for word in result.words] == read_hex(case, "expect.hex")
    checks = dict((value >> 16, value & 0xFFFF) for value in read_hex(case, "check.hex"))
    assert all(dict(result.register_checks())[address] == value for address, value in checks.items())
    assert result.ready == read_hex(case, "ready.hex")


def test_committed_files_start_with_the_generator_line():
    for case in gen_cases.CASES:
        for name in ("stim.hex", "expect.hex", "setup.hex", "seeds.hex", "check.hex", "seeds_expect.hex",
                     "ready.hex"):
            with open(os.path.join(CASES, case, name)) as handle:
                assert handle.readline().rstrip("\n") == gen_cases.HEADER


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))

# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import embarras_lin_model as model
from embarras_lin_model import Word


# -----------------------------------------------------------------------------
# Local procedures
# -----------------------------------------------------------------------------

class Driver:

    def __init__(self, tables=None, fraction_bits=8):
        self.block = model.Block(tables, fraction_bits)
        self.counts = [0] * model.PHASES
        self.outputs = []

    def tick(self, codes=None, reset=False):
        for phase, code in (codes or {}).items():
            self.counts[phase] = (self.counts[phase] + code) % 16384
        out = self.block.step(list(self.counts), reset=reset)
        self.outputs.append(out)
        return out

    def write(self, phase, address, value):
        response = self.block.execute(model.register_write_packet(phase, address, value))
        assert response.status == model.OK
        return response

    def read(self, phase, address):
        return self.block.execute(model.register_read_packet(phase, address))


def code(segment, fraction=0):
    return (segment << 8) | fraction


def sample_y(out, phase):
    return model.to_signed(out.dout_data >> (16 * phase), 16)


def pin(out, phase):
    return (out.adc_dither >> phase) & 1


def table_with(phase, entries):
    tables = [[Word()] * 64 for _ in range(model.PHASES)]
    for segment, word in entries.items():
        tables[phase][segment] = word
    return tables


def seed_bits(seed):
    return [(seed >> bit) & 1 for bit in range(30, -1, -1)]


# -----------------------------------------------------------------------------
# Adaptation arithmetic
# -----------------------------------------------------------------------------

def test_sixteenth_hit_uses_sums_before_restart():
    # e = 40, q = floor(40 * 128 / 256) = 20, sum1 = 1040, sum2 = -280
    # offset = 100 + (1040 >>> 4) = 165, slope = 2000 + (-280 >>> 4) = 2000 - 18
    word = Word(offset=100, slope=2000, acc1=1000, acc2=-300, hits=15)
    assert model.adapt(word, y=40, dither=1, fraction=128, step=4) == Word(165, 1982, 0, 0, 0)


def test_fifteenth_hit_only_accumulates():
    word = Word(offset=100, slope=2000, acc1=1000, acc2=-300, hits=14)
    assert model.adapt(word, y=40, dither=1, fraction=128, step=4) == Word(100, 2000, 1040, -280, 15)


def test_saturation_of_every_sum():
    # y at both limits
    assert model.interpolate(32767, 4095, 255, 0, 1) == 32767
    assert model.interpolate(30000, 0, 0, 5000, -1) == 32767
    assert model.interpolate(-32768, 0, 0, 32767, 1) == -32768
    assert model.interpolate(-30000, 0, 0, 5000, 1) == -32768

    # acc1 at both limits, e = y * d
    assert model.adapt(Word(acc1=32000), 1000, 1, 0, 0).acc1 == 32767
    assert model.adapt(Word(acc1=-32000), 1000, -1, 0, 0).acc1 == -32768
    assert model.adapt(Word(), -32768, -1, 0, 0).acc1 == 32767

    # acc2: q = floor(+-32767 * 255 / 256) = 32639 or -32640
    assert model.adapt(Word(acc2=32760), 32767, 1, 255, 0).acc2 == 32767
    assert model.adapt(Word(acc2=-32760), 32767, -1, 255, 0).acc2 == -32768

    # offset step at both limits
    assert model.adapt(Word(offset=32000, acc1=32767, hits=15), 1000, 1, 0, 0).offset == 32767
    assert model.adapt(Word(offset=-32000, acc1=-32768, hits=15), 1000, -1, 0, 0).offset == -32768

    # slope clamp at 4095 and 0
    assert model.adapt(Word(slope=4000, acc2=300, hits=15), 0, 1, 0, 1).slope == 4095
    assert model.adapt(Word(slope=100, acc2=-200, hits=15), 0, 1, 0, 0).slope == 0
    assert model.adapt(Word(slope=100, acc2=-200, hits=15), 0, 1, 0, 1).slope == 0
    assert model.adapt(Word(slope=100, acc2=-200, hits=15), 0, 1, 0, 2).slope == 50


def test_interpolation_rounds_half_up():
    assert model.interpolate(0, 1, 128, 0, 1) == 1
    assert model.interpolate(0, 1, 127, 0, 1) == 0
    assert model.interpolate(0, 3, 128, 0, 1) == 2
    assert model.interpolate(0, 5, 128, 0, 1) == 3
    assert model.interpolate(0, 4095, 255, 0, 1) == 4079
    assert model.interpolate(-10, 1, 128, 0, 1) == -9
    assert model.interpolate(1000, 512, 64, 300, -1) == 1000 + 128 + 300


def test_q_is_floor_of_negative_products():
    assert model.adapt(Word(), -1, 1, 255, 0).acc2 == -1
    assert model.adapt(Word(), -3, 1, 100, 0).acc2 == -2
    assert model.adapt(Word(), 3, 1, 100, 0).acc2 == 1
    assert model.adapt(Word(), 40, -1, 128, 0).acc2 == -20


def test_fraction_bits_clear_low_fraction_bits():
    # fraction 255 becomes 255, 254, 252, 248 for 8, 7, 6, 5 bits
    expected = {8: 99, 7: 99, 6: 98, 5: 96}
    for fraction_bits, q in expected.items():
        assert model.adapt(Word(), 100, 1, 255, 0, fraction_bits).acc2 == q
    assert model.adapt(Word(), -1, 1, 255, 0, 5).acc2 == -1
    with pytest.raises(ValueError):
        model.Block(fraction_bits=4)
    with pytest.raises(ValueError):
        model.Block(fraction_bits=9)


def test_word_layout():
    word = Word(offset=-2, slope=0xABC, acc1=-32768, acc2=0x1234, hits=9)
    value = (0xFFFE << 48) | (0xABC << 36) | (0x8000 << 20) | (0x1234 << 4) | 9
    assert model.pack_word(word) == value
    assert model.unpack_word(value) == word


# -----------------------------------------------------------------------------
# Dither
# -----------------------------------------------------------------------------

def test_dither_sequence_from_reset_seed():
    # 0x1ACE0001 gives s[30:0] = 001 1010 1100 1110 0000 0000 0000 0001, which
    # leaves the pin in cycles 1 to 31. The next feedback bits are
    # s30^s27 = 1, s29^s26 = 0, s28^s25 = 0, s27^s24 = 1, s26^s23 = 1.
    expected = [0, 0, 1, 1, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1, 0] + [0] * 15 + [1] + [1, 0, 0, 1, 1]
    driver = Driver()
    pins = [pin(driver.tick(), 0) for _ in range(37)]
    assert pins[1:] == expected

    # phase 5 seed 0x1ACE0006 ends in bits 1, 1, 0
    driver = Driver()
    pins = [pin(driver.tick(), 5) for _ in range(32)]
    assert pins[29:32] == [1, 1, 0]


def test_seed_write_loads_state_in_stamp_cycle():
    driver = Driver()
    for _ in range(5):
        driver.tick()
    response = driver.write(2, model.SEED, 0x40000000)
    assert response.stamp == 5
    assert driver.read(2, model.SEED).data == 0x40000000
    pins = [pin(driver.tick(), 2) for _ in range(34)]

    # 0x40000000 puts a 1 on the pin in cycle 6, then 30 zeros, then the
    # feedback s30^s27 = 1 in cycle 37
    assert pins[1:] == [1] + [0] * 30 + [1, 0]


def test_seed_read_returns_register_not_state():
    # the LFSR moves on every cycle, the SEED register does not
    driver = Driver()
    assert driver.read(1, model.SEED).data == 0x1ACE0002
    for _ in range(3):
        driver.tick()
    assert driver.read(1, model.SEED).data == 0x1ACE0002


@pytest.mark.parametrize("delay", [8, 31])
def test_dither_pairing(delay):
    tables = table_with(2, {5: Word(offset=1000)})
    driver = Driver(tables)
    driver.tick()
    driver.write(2, model.DELAY, delay)
    driver.write(2, model.AMPLITUDE, 300)
    for _ in range(200):
        driver.tick({2: code(5)})

    # y = 1000 - 300 * d, d from the pin D cycles before the sample
    pins = [pin(out, 2) for out in driver.outputs]
    mismatches_one_off = 0
    for t in range(40, 190):
        expected = 700 if pins[t - delay] else 1300
        assert sample_y(driver.outputs[t + 4], 2) == expected
        if pins[t - delay] != pins[t - delay + 1]:
            mismatches_one_off += 1
    assert mismatches_one_off > 10


# -----------------------------------------------------------------------------
# Delayed visibility and frozen samples
# -----------------------------------------------------------------------------

def test_step_visible_after_six_samples():
    tables = table_with(0, {10: Word(offset=0, slope=0, acc1=16000, acc2=0, hits=15)})
    driver = Driver(tables)
    driver.tick()
    driver.tick()
    driver.write(0, model.CONTROL, 0)
    driver.write(0, model.STEP, 0)

    for t in range(2, 40):
        segment = 10 if t in (10, 15, 16) else 20
        driver.tick({0: code(segment)})

    # sample 10 steps the offset to 0 + (16000 >>> 0); sample 15 still reads
    # offset 0, sample 16 reads 16000
    assert sample_y(driver.outputs[14], 0) == 0
    assert sample_y(driver.outputs[19], 0) == 0
    assert sample_y(driver.outputs[20], 0) == 16000

    # sample 15 wrote the stepped word with one hit, sample 16 adds e = 16000 * d
    d16 = 1 if pin(driver.outputs[16 - 8], 0) else -1
    assert driver.block.tables()[0][10] == Word(16000, 0, 16000 * d16, 0, 2)


def test_back_to_back_hits_accumulate_every_sample():
    driver = Driver()
    driver.tick()
    driver.write(0, model.CONTROL, 0)
    driver.write(0, model.AMPLITUDE, 1000)
    driver.write(0, model.STEP, 4)

    # offset 0 gives y = -1000 * d, so e = -1000 and q = floor(-1000 * 128 / 256)
    # = -500 on every hit, whatever the dither
    for t in range(1, 30):
        driver.tick({0: code(10, 128) if 5 <= t < 15 else code(20)})
    assert driver.block.tables()[0][10] == Word(0, 0, -10000, -5000, 10)

    # six more back to back reach the sixteenth hit: offset -16000 >>> 4,
    # slope 0 + (-8000 >>> 4) clamped to 0
    for t in range(30, 50):
        driver.tick({0: code(10, 128) if 30 <= t < 36 else code(20)})
    assert driver.block.tables()[0][10] == Word(-1000, 0, 0, 0, 0)


def test_frozen_samples_read_and_never_write():
    word = Word(offset=-500, slope=1024, acc1=5, acc2=-7, hits=3)
    tables = table_with(4, {7: word})
    driver = Driver(tables)
    driver.tick()
    driver.write(4, model.AMPLITUDE, 100)
    for _ in range(60):
        driver.tick({4: code(7, 64)})

    # -500 + round(1024 * 64 / 256) = -244, then -+100 for the dither
    pins = [pin(out, 4) for out in driver.outputs]
    for t in range(10, 50):
        expected = -344 if pins[t - 8] else -144
        assert sample_y(driver.outputs[t + 4], 4) == expected
    assert driver.block.tables()[4][7] == word


# -----------------------------------------------------------------------------
# Registers and stamps
# -----------------------------------------------------------------------------

def test_register_range_errors_change_nothing():
    driver = Driver()
    refused = [(model.CONTROL, 2), (model.DELAY, 7), (model.DELAY, 32), (model.AMPLITUDE, 32768),
               (model.STEP, 16), (model.SEED, 0), (model.SEED, 0x80000000), (0x05, 1), (0xFF, 0)]
    for address, value in refused:
        response = driver.block.execute(model.register_write_packet(1, address, value, tag=0x5A))
        assert (response.status, response.stamp, response.data) == (model.RANGE, 0, 0)
        assert response.status_word() == 0x135A0000

    assert driver.read(1, model.CONTROL).data == 1
    assert driver.read(1, model.DELAY).data == 8
    assert driver.read(1, model.AMPLITUDE).data == 0
    assert driver.read(1, model.STEP).data == 8
    assert driver.read(1, model.SEED).data == 0x1ACE0001 + 1
    assert driver.read(1, 0x05).status == model.RANGE

    accepted = [(model.DELAY, 8), (model.DELAY, 31), (model.AMPLITUDE, 32767),
                (model.STEP, 15), (model.STEP, 0), (model.SEED, 0x7FFFFFFF), (model.CONTROL, 0)]
    for address, value in accepted:
        assert driver.write(1, address, value).status == model.OK
        assert driver.read(1, address).data == value


def test_register_packet_length_checked_before_range():
    driver = Driver()
    header = model.header_word(model.REGISTER_WRITE, 0, tag=3, address=0x09)
    response = driver.block.execute([(header, False), (0, False), (0, True)])
    assert (response.status, response.data) == (model.LENGTH, 0)
    response = driver.block.execute([(header, True)])
    assert response.status == model.LENGTH

    header = model.header_word(model.REGISTER_READ, 0, tag=3, address=model.DELAY)
    response = driver.block.execute([(header, False), (0, True)])
    assert response.status == model.LENGTH

    response = driver.block.execute([(0x7 << 28 | 0x2 << 24 | 0x44 << 16, False), (1, True)])
    assert response.status == model.COMMAND
    assert response.words() == [(0x71440000, False), (0, True)]


def test_register_stamps():
    driver = Driver()
    for _ in range(20):
        driver.tick()
    assert driver.write(0, model.AMPLITUDE, 500).stamp == 20
    for _ in range(10):
        driver.tick()
    response = driver.read(0, model.AMPLITUDE)
    assert (response.stamp, response.data) == (30, 500)
    for _ in range(10):
        driver.tick()

    # AMPLITUDE is used in cycle t + 2: sample 17 sees 0, sample 18 sees 500
    assert sample_y(driver.outputs[21], 0) == 0
    d18 = 1 if pin(driver.outputs[18 - 8], 0) else -1
    assert sample_y(driver.outputs[22], 0) == -500 * d18


def test_control_read_in_cycle_t():
    driver = Driver()
    for t in range(25):
        driver.tick({0: code(3 if t == 24 else 1)})

    # written in cycle 25: sample 24 is still frozen, sample 25 adapts
    driver.write(0, model.CONTROL, 0)
    for t in range(25, 40):
        driver.tick({0: code(4 if t == 25 else 2)})

    # samples 26 to 31 have their writes in the table by cycle 39
    table = driver.block.tables()[0]
    assert table[1] == Word() and table[3] == Word()
    assert table[4].hits == 1
    assert table[2].hits == 6


def test_step_register_used_in_cycle_t_plus_7():
    tables = table_with(0, {3: Word(acc1=1600, hits=15), 4: Word(acc1=1600, hits=15)})
    driver = Driver(tables)
    driver.tick()
    driver.write(0, model.CONTROL, 0)
    for t in range(1, 40):
        driver.tick({0: code({12: 3, 13: 4}.get(t, 20))})
        if t == 19:
            # written in cycle 20: sample 12 (t + 7 = 19) keeps k = 8,
            # sample 13 (t + 7 = 20) takes k = 4
            driver.write(0, model.STEP, 4)
    table = driver.block.tables()[0]
    assert table[3].offset == 6
    assert table[4].offset == 100


# -----------------------------------------------------------------------------
# Preloads
# -----------------------------------------------------------------------------

WORDS = [0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x8000FFF7FFF0000F, 0x7FFF000800000000]


def test_preload_ok_wraps_and_stamps_last_word():
    driver = Driver()
    for _ in range(12):
        driver.tick()
    response = driver.block.execute(model.preload_packet(3, 62, WORDS[:3], tag=0x21))
    assert (response.status, response.data, response.stamp) == (model.OK, 3, 14)
    assert response.status_word() == 0x3021000E
    for _ in range(4):
        driver.tick()
    table = driver.block.tables()[3]
    assert model.pack_word(table[62]) == WORDS[0]
    assert model.pack_word(table[63]) == WORDS[1]
    assert model.pack_word(table[0]) == WORDS[2]


def test_preload_early_tlast():
    driver = Driver()
    driver.tick()
    full = model.preload_packet(3, 8, WORDS)

    # header and two complete segment words
    packet = full[:5]
    packet[-1] = (packet[-1][0], True)
    response = driver.block.execute(packet)
    assert (response.status, response.data, response.stamp) == (model.LENGTH, 2, 2)

    # an odd low half is discarded
    driver.tick()
    driver.tick()
    driver.tick()
    packet = model.preload_packet(3, 20, WORDS)[:6]
    packet[-1] = (packet[-1][0], True)
    response = driver.block.execute(packet)
    assert (response.status, response.data, response.stamp) == (model.LENGTH, 2, 5)
    for _ in range(4):
        driver.tick()
    table = driver.block.tables()[3]
    assert [model.pack_word(table[s]) for s in (8, 9, 20, 21)] == [WORDS[0], WORDS[1]] * 2
    assert table[10] == Word() and table[22] == Word()


def test_preload_late_tlast_writes_full_count():
    driver = Driver()
    driver.tick()
    packet = model.preload_packet(6, 30, WORDS[:2], count=2)
    packet = packet[:-1] + [(packet[-1][0], False), (0xDEADBEEF, False), (0x12345678, True)]
    response = driver.block.execute(packet)
    assert (response.status, response.data, response.stamp) == (model.LENGTH, 2, 2)
    for _ in range(3):
        driver.tick()
    table = driver.block.tables()[6]
    assert [model.pack_word(table[s]) for s in (30, 31)] == WORDS[:2]
    assert table[32] == Word()


def test_preload_header_errors():
    driver = Driver()
    driver.tick()

    # tlast on the header of a four-word preload
    header = model.header_word(model.TABLE_PRELOAD, 0, tag=1, count=4, address=0)
    response = driver.block.execute([(header, True)])
    assert (response.status, response.data, response.stamp) == (model.LENGTH, 0, 0)

    # count 0: the header is judged first, so RANGE whatever the length
    header = model.header_word(model.TABLE_PRELOAD, 0, tag=2, count=0, address=0)
    assert driver.block.execute([(header, True)]).status == model.RANGE
    response = driver.block.execute([(header, False), (1, False), (2, True)])
    assert (response.status, response.data) == (model.RANGE, 0)

    # count 65 with its full length, and cut short
    packet = model.preload_packet(0, 0, [1] * 65)
    response = driver.block.execute(packet)
    assert (response.status, response.data, response.stamp) == (model.RANGE, 0, 0)
    response = driver.block.execute(packet[:4] + [(0, True)])
    assert (response.status, response.data) == (model.RANGE, 0)

    for _ in range(80):
        driver.tick()
    assert driver.block.tables()[0] == [Word()] * 64


def test_preload_refused_while_adapting():
    driver = Driver()
    driver.tick()
    driver.write(5, model.CONTROL, 0)
    driver.tick()
    response = driver.block.execute(model.preload_packet(5, 9, WORDS[:1], tag=9))
    assert (response.status, response.data, response.stamp) == (model.NOT_FROZEN, 0, 0)

    # the freeze state is judged at the header, ahead of the length
    packet = model.preload_packet(5, 9, WORDS[:2])[:4]
    packet[-1] = (packet[-1][0], True)
    assert driver.block.execute(packet).status == model.NOT_FROZEN
    for _ in range(20):
        driver.tick()
    assert driver.block.tables()[5][9:11] == [Word()] * 2


def test_preload_waits_for_adapting_samples():
    driver = Driver()
    driver.tick()
    driver.write(5, model.CONTROL, 0)
    for _ in range(19):
        driver.tick({5: code(2)})

    # frozen from cycle 20, so sample 19 is the last to adapt and its write
    # is held in cycle 27; the preload writes in 28 and 29
    driver.write(5, model.CONTROL, 1)
    response = driver.block.execute(model.preload_packet(5, 2, WORDS[:2]))
    assert (response.status, response.data, response.stamp) == (model.OK, 2, 29)
    for _ in range(12):
        driver.tick({5: code(2)})
    assert model.pack_word(driver.block.tables()[5][2]) == WORDS[0]


# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

def test_core_reset_discards_writes_from_cycle_r():
    driver = Driver()
    driver.tick()
    driver.write(0, model.CONTROL, 0)
    driver.write(0, model.STEP, 3)
    driver.write(0, model.AMPLITUDE, 1000)
    for t in range(1, 30):
        driver.tick({0: code({21: 11, 22: 12}.get(t, 20))})

    # R = 30: the write of sample 21 (cycle 29) lands, that of sample 22 (cycle 30) does not
    reset_outputs = [driver.tick({0: code(20)}, reset=True) for _ in range(17)]
    assert reset_outputs[0].dout_valid == 1
    assert all(out.dout_valid == 0 for out in reset_outputs[1:])
    table = driver.block.tables()[0]
    assert table[11] == Word(0, 0, -1000, 0, 1)
    assert table[12] == Word()

    after = [driver.tick({0: code(20)}) for _ in range(8)]
    assert [out.dout_valid for out in after] == [0, 0, 0, 0, 0, 1, 1, 1]
    assert after[0].cycle == 0
    assert driver.read(0, model.CONTROL).data == 1
    assert driver.read(0, model.STEP).data == 8
    assert driver.read(0, model.DELAY).data == 8

    # LFSR back at its reset seed: pins from cycle 1 are s[30], s[29], ...
    assert [pin(out, 0) for out in after[1:8]] == seed_bits(0x1ACE0001)[:7]

    # the lost write of sample 22 leaves no trace, also past cycle 30
    driver.write(0, model.CONTROL, 0)
    for t in range(8, 40):
        driver.tick({0: code(12 if t == 8 else 20)})
    assert driver.block.tables()[0][12] == Word(hits=1)


def test_dither_history_survives_core_reset():
    driver = Driver()
    for _ in range(50):
        driver.tick()
    for _ in range(16):
        driver.tick(reset=True)
    driver.write(1, model.DELAY, 31)
    driver.write(1, model.AMPLITUDE, 1000)
    for _ in range(20):
        driver.tick()

    # after the reset, sample t pairs with the pin 31 cycles earlier, which
    # for t < 15 lies before the reset
    pins = [pin(out, 1) for out in driver.outputs]
    start = 66
    seen_high = False
    for t in range(1, 15):
        bit = pins[start + t - 31]
        seen_high |= bit == 1
        assert sample_y(driver.outputs[start + t + 4], 1) == (-1000 if bit else 1000)
    assert seen_high


def test_core_reset_cuts_preload():
    driver = Driver()
    for _ in range(5):
        driver.tick()
    words = [0x1111000000000000 * (index + 1) & 0xFFFFFFFFFFFFFFFF for index in range(10)]
    response = driver.block.execute(model.preload_packet(1, 0, words))
    assert (response.status, response.stamp) == (model.OK, 14)
    for _ in range(4):
        driver.tick()
    for _ in range(16):
        driver.tick(reset=True)

    # words held in cycles 5 to 8 are written, R = 9 stops the rest
    assert (response.status, response.data, response.stamp) == (model.CORE_RESET, 4, 0)
    table = driver.block.tables()[1]
    assert [model.pack_word(word) for word in table[:4]] == words[:4]
    assert table[4:10] == [Word()] * 6

    cut = model.core_reset_response(model.register_write_packet(1, model.DELAY, 9, tag=7))
    assert cut.words() == [(0x15070000, False), (0, True)]


# -----------------------------------------------------------------------------
# Transmit pipe and replay
# -----------------------------------------------------------------------------

def test_transmit_latency():
    block = model.Block()
    words = [(index * 0x1234567) << 200 | index for index in range(10)]
    outputs = [block.step([0] * 8, tx_in=word, reset=index == 4) for index, word in enumerate(words)]
    assert [out.tx_out for out in outputs[2:]] == words[:-2]


def test_replay_marks_order_free_samples():
    rows = []
    count = 0
    for t in range(60):
        count = (count + code(4, 10)) % 16384
        rows.append(model.pack_bus([count] * 8, 14))
    command = model.TraceCommand(cycle=30, packet=model.preload_packet(2, 4, WORDS[:1]), accepted=20)
    outputs, responses, _ = model.replay(rows, commands=[command])
    assert responses[0].stamp == 30

    # samples with t + 2 in 21 to 30 on segment 4 of phase 2 are free
    free = [out.cycle - 4 for out in outputs if out.order_free]
    assert free == list(range(19, 29))
    assert all(out.order_free in (0, 1 << 2) for out in outputs)


# -----------------------------------------------------------------------------
# The checks fail on a broken model
# -----------------------------------------------------------------------------

def test_checks_catch_a_broken_model(monkeypatch):
    with monkeypatch.context() as patch:
        patch.setattr(model, "sat16", lambda value: model.to_signed(value, 16))
        with pytest.raises(AssertionError):
            test_saturation_of_every_sum()

    with monkeypatch.context() as patch:
        patch.setattr(model, "rounded_step", lambda slope, fraction: (slope * fraction) >> 8)
        with pytest.raises(AssertionError):
            test_interpolation_rounds_half_up()

    with monkeypatch.context() as patch:
        patch.setattr(model, "scale", lambda e, fraction: int(e * fraction / 256))
        with pytest.raises(AssertionError):
            test_q_is_floor_of_negative_products()

    with monkeypatch.context() as patch:
        patch.setattr(model, "SAMPLE_LATENCY", 5)
        with pytest.raises(AssertionError):
            test_step_visible_after_six_samples()

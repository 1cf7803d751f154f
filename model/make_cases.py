#!/usr/bin/env python3
# =============================================================================
# make_cases.py : writes the test-case files under tests/cases
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import embarras_lin_model as model
from embarras_lin_model import Word

# -----------------------------------------------------------------------------
# Golden case settings
# -----------------------------------------------------------------------------

CYCLES     = 15000
CHECK_FROM = 12500
SETTLE     = 16

DELAYS     = [8, 31, 19, 12, 27, 9, 23, 16]
AMPLITUDES = [0, 32767, 1200, 4095, 300, 20000, 57, 9999]
STEPS      = [8, 0, 15, 3, 5, 12, 1, 7]

SWEEP_FRACTIONS = [0, 255, 128, 127]


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def golden_tables():
    tables = []
    for phase in range(model.PHASES):
        rng = random.Random(0x7AB1E + phase)
        words = []
        offset = -32768 + rng.randrange(0, 1500)
        for segment in range(model.SEGMENTS):
            slope = rng.randrange(200, 1800)
            words.append(Word(offset=offset, slope=slope,
                              acc1=rng.randrange(-32768, 32768),
                              acc2=rng.randrange(-32768, 32768),
                              hits=rng.randrange(16)))
            offset = model.sat16(offset + slope + rng.randrange(-300, 300))

        # Steep and limit segments are placed at other segments in each phase
        # so that every segment address meets one in some lane.
        base = 5 * phase
        limits = [(-32768, 0), (32767, 4095), (-30000, 4095), (31000, 4095), (-1, 0), (0, 4095)]
        for index, (offset, slope) in enumerate(limits):
            segment = (base + 9 * index) % model.SEGMENTS
            old = words[segment]
            words[segment] = Word(offset, slope, old.acc1, old.acc2, old.hits)
        tables.append(words)
    return tables


def golden_counts():
    rows = [[0] * model.PHASES for _ in range(CYCLES)]
    for phase in range(model.PHASES):
        rng = random.Random(0xC0DE + phase)
        count = rng.randrange(1 << model.COUNT_BITS)
        rows[0][phase] = count
        for cycle in range(1, CYCLES):
            if cycle % 4 == 0:
                sweep = cycle // 4
                segment = (37 * sweep + 11 * phase) % model.SEGMENTS
                fraction = SWEEP_FRACTIONS[(sweep // model.SEGMENTS) % len(SWEEP_FRACTIONS)]
                code = (segment << 8) | fraction
            else:
                code = rng.randrange(1 << model.COUNT_BITS)
            count = (count + code) % (1 << model.COUNT_BITS)
            rows[cycle][phase] = count
    return rows


def setup_packets(tables):
    packets = []
    for phase in range(model.PHASES):
        packets.append(model.register_write_packet(phase, model.DELAY, DELAYS[phase], tag=3 * phase))
        packets.append(model.register_write_packet(phase, model.AMPLITUDE, AMPLITUDES[phase], tag=3 * phase + 1))
        packets.append(model.register_write_packet(phase, model.STEP, STEPS[phase], tag=3 * phase + 2))
    for phase in range(model.PHASES):
        words = [model.pack_word(word) for word in tables[phase]]
        packets.append(model.preload_packet(phase, 0, words, tag=0x80 + phase))
    return packets


# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------

def run_golden(tables, rows, fraction_bits, setup_start):
    block = model.Block(fraction_bits=fraction_bits)
    packets = setup_packets(tables)
    outputs = []
    stamps = []
    busy_until = setup_start
    for cycle, counts in enumerate(rows):
        while packets and cycle >= busy_until:
            response = block.execute(packets.pop(0))
            if response.status != model.OK:
                raise RuntimeError(f"setup command refused: {response}")
            stamps.append(response.stamp)
            busy_until = response.stamp + 1
        outputs.append(block.step(counts))
    if packets or max(stamps) >= CHECK_FROM - SETTLE:
        raise RuntimeError("setup does not finish before CHECK_FROM - 16")
    return outputs, max(stamps)


# -----------------------------------------------------------------------------
# Coverage of the compared window
# -----------------------------------------------------------------------------

def coverage(tables, rows, outputs):
    summary = []
    for phase in range(model.PHASES):
        segments, fractions = set(), set()
        high = low = over = under = 0
        for cycle in range(CHECK_FROM, CYCLES):
            sample = cycle - model.SAMPLE_LATENCY
            segment, fraction = model.difference(rows[sample][phase], rows[sample - 1][phase])
            segments.add(segment)
            fractions.add(fraction)
            word = tables[phase][segment]
            dither = model.dither_sign((outputs[sample - DELAYS[phase]].adc_dither >> phase) & 1)
            raw = word.offset + model.rounded_step(word.slope, fraction) - AMPLITUDES[phase] * dither
            y = model.to_signed(outputs[cycle].dout_data >> (16 * phase), 16)
            if model.sat16(raw) != y:
                raise RuntimeError(f"cycle {cycle}, phase {phase}: pipeline gives {y}, frozen formula {raw}")
            high += y == 32767
            low += y == -32768
            over += raw > 32767
            under += raw < -32768
        summary.append({"phase": phase, "segments": len(segments),
                        "fraction 0": 0 in fractions, "fraction 255": 255 in fractions,
                        "high": high, "low": low, "over": over, "under": under})
    return summary


def check_coverage(tables, summary):
    slopes = {word.slope for table in tables for word in table}
    problems = []
    if not {0, 4095} <= slopes:
        problems.append("slopes 0 and 4095")
    if not {8, 31} <= set(DELAYS) or not {0, 32767} <= set(AMPLITUDES):
        problems.append("D of 8 and 31, A of 0 and 32767")
    for row in summary:
        if row["segments"] != 64 or not row["fraction 0"] or not row["fraction 255"]:
            problems.append(f"phase {row['phase']}: segments or fractions")
        if not row["high"] or not row["low"]:
            problems.append(f"phase {row['phase']}: both output limits")
    if not sum(row["over"] for row in summary) or not sum(row["under"] for row in summary):
        problems.append("saturation beyond both limits")
    if problems:
        raise RuntimeError("golden case misses " + ", ".join(problems))


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


README = """\
.. ===========================================================================
.. README.rst : generated test-case files of Embarras-LIN
.. ===========================================================================

=======================
Embarras-LIN test cases
=======================

The files in this folder are written by ``python3 model/make_cases.py``, run
from the repository root. They come from the reference model
(``model/embarras_lin_model.py``) with fixed seeds, so a second run gives the
same files. Every file is plain ``$readmemh`` data with one hex value per
line and no header or comment. The files must not be edited by hand.

1. Golden case
==============

The golden case is a run in which every phase stays frozen, so its outputs
are fixed once the setup is done. During setup the testbench preloads all 64
segment words of each phase in one packet per phase (first segment 0) and
writes DELAY, AMPLITUDE and STEP of every phase. SEED is never written, so the
dither runs from the reset seeds, and CONTROL keeps its reset value of 1.
Cycle numbers are those of doc/interface.rst section 2.1.

The files of the case are listed in the following table.

=======================  ======  ======  ===================================================
File                     Lines   Digits  Line ``c`` holds
=======================  ======  ======  ===================================================
golden_params.hex        3       8       N, CHECK_FROM, LMS_FRACTION_BITS
golden_tables.hex        512     16      table word of phase ``c / 64``, segment ``c % 64``
golden_registers.hex     24      8       DELAY, AMPLITUDE, STEP of phase ``c / 3``, in turn
golden_counts.hex        N       28      ``adc_count`` in cycle ``c`` (phase 0 in [13:0])
golden_expected.hex      N       33      ``{{3'b000, dout_valid, dout_data}}`` in cycle ``c``
golden_dither.hex        N       2       ``adc_dither`` in cycle ``c``
=======================  ======  ======  ===================================================

The parameters of this set of files are given in the following table.

=====================  ==========
Parameter              Value
=====================  ==========
N                      {cycles}
CHECK_FROM             {check_from}
LMS_FRACTION_BITS      {fraction_bits}
=====================  ==========

2. Use in the testbench
=======================

The testbench drives line 0 of golden_counts.hex throughout the core reset and
line ``c`` in cycle ``c`` after it. Every setup command must be answered OK
with a stamp below CHECK_FROM - 16 (that is, below {settle_limit}), which is
what makes the outputs from CHECK_FROM on independent of the setup timing.

``dout_valid`` is compared from cycle CHECK_FROM on, and ``dout_data`` only in
cycles in which ``dout_valid`` is expected high. ``adc_dither`` is compared
from cycle 2 on. The expected data holds 0 where ``dout_valid`` is low.

3. Coverage of the compared window
==================================

The generator checks that the compared window contains every segment of every
phase with fractions 0 and 255, outputs at both limits in every phase, and
sums beyond both limits before saturation. The table words contain slopes 0
and 4095, D covers 8 and 31, and A covers 0 and 32767. The figures of the
window, cycles CHECK_FROM to N - 1, are given in the following table.

=====  ====  =====  ========  =========  ==========  ==========  ==========
Phase  D     A      Segments  At 32767   At -32768   Above       Below
=====  ====  =====  ========  =========  ==========  ==========  ==========
{rows}
=====  ====  =====  ========  =========  ==========  ==========  ==========

The last two columns count samples whose sum before ``sat16`` lay above
32767 or below -32768.
"""


def write_readme(path, summary, fraction_bits):
    rows = []
    for row in summary:
        phase = row["phase"]
        rows.append(f"{phase:<5}  {DELAYS[phase]:<4}  {AMPLITUDES[phase]:<5}  {row['segments']:<8}  "
                    f"{row['high']:<9}  {row['low']:<10}  {row['over']:<10}  {row['under']:<10}".rstrip())
    text = README.format(cycles=CYCLES, check_from=CHECK_FROM, fraction_bits=fraction_bits,
                         settle_limit=CHECK_FROM - SETTLE, rows="\n".join(rows))
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fraction-bits", type=int, default=8)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    tables = golden_tables()
    rows = golden_counts()
    outputs, last_stamp = run_golden(tables, rows, arguments.fraction_bits, setup_start=1)

    # Repeat the run with the setup ending just before the limit, to show that
    # the compared outputs do not depend on when the setup finished.
    late_start = CHECK_FROM - SETTLE - 600
    late, late_stamp = run_golden(tables, rows, arguments.fraction_bits, setup_start=late_start)
    for early_out, late_out in zip(outputs[CHECK_FROM:], late[CHECK_FROM:]):
        if (early_out.dout_valid, early_out.dout_data) != (late_out.dout_valid, late_out.dout_data):
            raise RuntimeError(f"cycle {early_out.cycle}: outputs depend on the setup timing")
    if [output.adc_dither for output in outputs] != [output.adc_dither for output in late]:
        raise RuntimeError("dither depends on the setup timing")

    summary = coverage(tables, rows, outputs)
    check_coverage(tables, summary)

    folder = arguments.out
    write_lines(f"{folder}/golden_params.hex", [CYCLES, CHECK_FROM, arguments.fraction_bits], 8)
    write_lines(f"{folder}/golden_tables.hex",
                [model.pack_word(word) for table in tables for word in table], 16)
    write_lines(f"{folder}/golden_registers.hex",
                [value for phase in range(model.PHASES)
                 for value in (DELAYS[phase], AMPLITUDES[phase], STEPS[phase])], 8)
    write_lines(f"{folder}/golden_counts.hex", [model.pack_bus(counts, 14) for counts in rows], 28)
    write_lines(f"{folder}/golden_expected.hex",
                [(output.dout_valid << 128) | output.dout_data for output in outputs], 33)
    write_lines(f"{folder}/golden_dither.hex", [output.adc_dither for output in outputs], 2)
    write_readme(f"{folder}/README.rst", summary, arguments.fraction_bits)

    print(f"golden case: {CYCLES} cycles, compared from {CHECK_FROM}, "
          f"setup stamps end at {last_stamp} (late run {late_stamp})")
    for row in summary:
        print(f"phase {row['phase']}: segments {row['segments']}, at limits {row['high']}/{row['low']}, "
              f"beyond limits {row['over']}/{row['under']}")


if __name__ == "__main__":
    main()

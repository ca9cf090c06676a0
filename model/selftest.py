import sys

from . import bse_model as model
from .stream import Schedule, BEATS_SWAP, BEATS_REPEAT, BEATS_DROP_LAST


def check(name, got, expected, failures):
    if got != expected:
        failures.append(f"{name}: expected {expected}, got {got}")


def arithmetic(failures):
    # normalization: unity gain, rounding, saturation and negation
    check("unity 5", model.normalize(5, 0x14), 5, failures)
    check("unity -128", model.normalize(-128, 0x14), -127, failures)
    check("half 3", model.normalize(3, 0x1B14), 2, failures)
    check("half -3", model.normalize(-3, 0x1B14), -1, failures)
    check("gain 12 of 11", model.normalize(11, 0x1617), 127, failures)
    check("gain 12 of -10", model.normalize(-10, 0x1617), -120, failures)
    check("negate 7", model.normalize(7, 0x1C), -7, failures)
    check("off", model.normalize(100, 0x0000), 0, failures)

    # table lookup by quadrant
    check("sin 0", model.sine(0), 2, failures)
    check("sin 63", model.sine(63), 127, failures)
    check("sin 64", model.sine(64), 127, failures)
    check("sin 130", model.sine(130), -8, failures)
    check("sin 255", model.sine(255), -2, failures)
    check("cos 0", model.cosine(0), 127, failures)
    check("cos 192", model.cosine(192), 2, failures)

    # rotation: phase 0 gives cos 127 and sin 2
    # RI = floor((100*127 + 50*2 + 32) / 64) = floor(12832 / 64) = 200
    # RQ = floor((50*127 - 100*2 + 32) / 64) = floor(6182 / 64) = 96
    check("rotate phase 0", model.rotate(100, 50, 0), (200, 96), failures)
    # p = 0x40: cos = sin(0x80) = -2, sin = 127
    # RI = floor((-127*-2 + -127*127 + 32) / 64) = floor(-15843 / 64) = -248
    # RQ = floor((-127*-2 - -127*127 + 32) / 64) = floor(16415 / 64) = 256
    check("rotate quarter", model.rotate(-127, -127, 0x4000), (-248, 256), failures)
    check("rotate extreme", model.rotate(127, 127, 0x1F00)[0], 357, failures)

    # bit sums and one combination by hand
    rotated = list(range(120))
    sums = model.bit_sums(rotated)
    check("B[0]", sums[0], 190, failures)
    check("B[99]", sums[99], sum(range(99, 119)), failures)
    # edge 1, pattern 0b0101: B1 - B21 + B41 - B61 + B81
    # B[t] = 20t + 190, so 210 - 610 + 1010 - 1410 + 1810 = 1010
    check("combine", model.combine(sums, 1, 0b0101), 1010, failures)

    # one cell on a carrier of step 0: bit + before millisecond 5, then -,-,+,+,-,-
    bits = [1, -1, -1, 1, 1, -1, -1]
    samples = []
    for ms in range(120):
        bit = bits[(ms - 5) // 20 + 1] if ms >= 5 else bits[0]
        samples.append((40 * bit, 0))
    best = model.cell_best(samples, 1, 0, 0)
    # rotated I = floor((40*127 + 32) / 64) = 79, Q = floor((-40*2 + 32) / 64) = -1
    # from edge 5 the five bits are -,-,+,+,-, so bits 2 and 3 differ from the first
    # and the pattern is 0b0110, with S = 5 * 20 * (-79, 1) and power 7900**2 + 100**2
    check("cell power", best[0], 7900 * 7900 + 100 * 100, failures)
    check("cell edge", best[2], 5, failures)
    check("cell pattern", best[3], 0b0110, failures)

    # ties: an all-zero cell keeps bin 0, edge 0, pattern 0
    check("zero cell", model.cell_best([(0, 0)] * 120, 3, 0x100, 0x100), (0, 0, 0, 0), failures)

    # record layout and the eight strongest with ties by cell
    record = model.make_record(0x12345678, 0xA5, 127, 31, 19, 15)
    check("record", record, 0x12345678_A5FFF9F8, failures)
    records = [model.make_record(power, 0, cell, 0, 0, 0)
               for cell, power in enumerate([5, 9, 9, 1, 9, 7, 2, 8, 9, 3, 4, 6])]
    order = [r >> 17 & 0x7F for r in model.strongest(records)]
    check("eight strongest", order, [1, 2, 4, 8, 7, 5, 11, 0], failures)
    check("bin count clamp", (model.clamp_bin_count(0), model.clamp_bin_count(40)), (1, 32),
          failures)


def window_rules(failures):
    words = [0] * 1920
    schedule = Schedule("selftest", [words])
    schedule.configure(bins=(1, 0, 0))
    for index in range(120):
        schedule.ms(0, index, BEATS_SWAP if index == 3 else 0)
    check("swap: not searched", len(schedule.blocks), 0, failures)
    check("swap: flags", (schedule.incomplete, schedule.beat_error), (True, True), failures)
    for index in range(120):
        schedule.ms(0, index, BEATS_REPEAT if index == 3 else 0)
    check("repeat: not searched", len(schedule.blocks), 0, failures)
    for index in range(120):
        schedule.ms(0, index)
    check("clean window searched", len(schedule.blocks), 1, failures)
    schedule.drain()
    for index in range(120):
        schedule.ms(0, index, BEATS_DROP_LAST if index == 119 else 0)
    for index in range(120):
        schedule.ms(0, index)
    check("closed by epoch, next searched", len(schedule.blocks), 2, failures)
    check("window numbers", [block["window"] for block in schedule.blocks], [2, 4], failures)


def main():
    failures = []
    arithmetic(failures)
    window_rules(failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"model self-test failed: {len(failures)} checks")
        sys.exit(1)
    print("model self-test passed")


if __name__ == "__main__":
    main()

import argparse
import math
import os
import random

from . import bse_model
from .stream import (Schedule, ScheduleError, REG_CTRL, REG_STATUS, REG_NORM, REG_BIN_COUNT, REG_BIN_START,
                     REG_BIN_STEP, REG_WINDOW, REG_ID, RESET_CORE, RESET_AHB, RESET_BOTH,
                     STATUS_ENABLED, STATUS_CORE_RESET, STATUS_LIST_VALID, STATUS_LAST_WINDOW,
                     BEATS_GAPS, BEATS_SWAP,
                     BEATS_REPEAT, BEATS_DROP_MIDDLE, BEATS_DROP_LAST,
                     BEATS_STRAY_EPOCH, BEATS_HEADLESS)

GENERATOR = "python3 -m model.cases"

NORM_UNITY = 0x0014
NORM_HALF = 0x1B14
NORM_NEGATE = 0x001C
NORM_GAIN12 = 0x1617
NORM_THREE_QUARTERS = 0x1213
NORM_SEVENTEEN = 0x1014

BINS_A = (2, 0x0100, 0x0300)
BINS_B = (3, 0xFE00, 0x0280)
BINS_C = (1, 0x0400, 0x0000)
BINS_D = (2, 0x0301, 0x00FF)
BINS_E = (3, 0x0100, 0x0200)
BINS_FULL = (40, 0x0100, 0x0040)

# odd low bits reach the phase through the millisecond product
RACE_OLD = (2, 0x0153, 0x02E9)
RACE_NEW = (2, 0x0301, 0x0127)
RACE_DELAYS = tuple(range(4, 14)) * 2

BIN_REGISTERS = (REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP)
REGISTERS = (REG_CTRL, REG_NORM, REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP, REG_WINDOW)

# one bin a cell, so every lane sends a record each 160-cycle pass
BINS_HELD = (1, 0x0153, 0x0000)
BINS_HELD_NEXT = (1, 0x0301, 0x0000)
HELD_WINDOW = 3

SIGNAL_STEPS = (0x0100, 0x0400, 0x0080, 0x0300, 0xFE00, 0x0200, 0x0500, 0x0700)


def clip8(value):
    return max(-128, min(127, int(round(value))))


def signal_cell(rng, amplitude, step, edge, noise):
    bits = [rng.choice((1, -1)) for _ in range(8)]
    phase0 = rng.random() * 2 * math.pi
    samples = []
    for ms in range(bse_model.WINDOW_MS):
        bit = bits[(ms - edge) // 20 + 1]
        angle = phase0 + 2 * math.pi * (ms * step % 65536) / 65536
        i_value = bit * amplitude * math.cos(angle) + rng.uniform(-noise, noise)
        q_value = bit * amplitude * math.sin(angle) + rng.uniform(-noise, noise)
        samples.append((clip8(i_value), clip8(q_value)))
    return samples


def noise_cell(rng, amplitude):
    return [(clip8(rng.uniform(-amplitude, amplitude)), clip8(rng.uniform(-amplitude, amplitude)))
            for _ in range(bse_model.WINDOW_MS)]


def data_set(seed, saturating=False):
    rng = random.Random(seed)
    cells = []
    for cell in range(bse_model.CELLS):
        kind = cell % 8
        if kind in (0, 3, 6):
            amplitude = rng.uniform(90, 140) if saturating else rng.uniform(25, 70)
            cells.append(signal_cell(rng, amplitude, rng.choice(SIGNAL_STEPS),
                                     rng.randrange(20), rng.uniform(3, 15)))
        elif kind == 5:
            cells.append(signal_cell(rng, 127 if saturating else 90, rng.choice(SIGNAL_STEPS[:5]),
                                     rng.randrange(20), 4))
        else:
            cells.append(noise_cell(rng, 128 if saturating else rng.uniform(4, 40)))

    # all-zero cell: every hypothesis ties at power 0
    cells[1] = [(0, 0)] * bse_model.WINDOW_MS
    # full-scale negative inputs saturate the normalizer
    cells[2] = [(-128, -128)] * bse_model.WINDOW_MS
    # constant cell: edges and patterns tie in every bin
    cells[9] = [(50, -50)] * bse_model.WINDOW_MS
    # copies of the strongest cell tie in the eight-strongest list
    strongest = signal_cell(rng, 127, SIGNAL_STEPS[seed % 4], 7, 2)
    for cell in (21, 40, 41, 99):
        cells[cell] = strongest
    if saturating:
        cells[17] = [(-128 if ms % 2 else 127, 127 if ms % 3 else -128) for ms in range(120)]

    words = []
    for ms in range(bse_model.WINDOW_MS):
        for beat in range(16):
            words.append(bse_model.beat_word([cells[8 * beat + i][ms] for i in range(8)]))
    return words


def normal(s):
    s.configure(norm=NORM_UNITY, bins=BINS_A)
    s.window_of(0)
    s.drain()
    s.read_status()
    s.read_top()

    s.configure(norm=NORM_HALF, bins=BINS_B)
    for index in range(120):
        s.ms(2, index, BEATS_GAPS if index % 7 == 3 else 0, gap=index % 4)

    # the list and LAST_WINDOW change only with the 128th record
    s.wait(3000)
    s.read_status(during_search=True)
    s.read_top(during_search=True)
    s.drain()
    s.read_status()
    s.read_top()

    s.configure(norm=NORM_GAIN12, bins=BINS_C)
    s.window_of(1)
    s.drain()
    s.read_status()
    s.read_top()

    s.configure(norm=NORM_NEGATE, bins=BINS_D)
    s.window_of(3)
    s.drain()
    s.read_status()
    s.read_top()
    for register in (REG_ID, REG_CTRL, REG_NORM, REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP,
                     REG_WINDOW):
        s.read_register(register)


def workload(s):
    # millisecond spacing keeps each window longer than the slowest search at BIN_COUNT 3
    s.configure(norm=NORM_SEVENTEEN, bins=BINS_E)
    for data in (0, 2, 3):
        s.window_of(data, gap=150, last=118)
        s.figure(BINS_E[0])
        s.ms(data, 119, gap=150)
    s.drain()
    s.read_status()
    s.read_top()


def withheld(s):
    # BIN_COUNT 40 is taken as 32, the full search that the 2-ms bound is written for
    s.configure(norm=NORM_THREE_QUARTERS, bins=BINS_FULL)
    s.window_of(1, last=118)
    s.figure(32)
    s.ms(1, 119, gap=0)
    s.drain()
    s.read_status()
    s.read_top()


# sums arrive once per millisecond of the 102.3 MHz core clock
MS_CYCLES = 102300
IDLE_MS = 5
IDLE_POWER_START = 204000
IDLE_POWER_CYCLES = 2 * MS_CYCLES


def idle(s):
    s.configure(norm=NORM_THREE_QUARTERS, bins=BINS_FULL)
    s.window_of(1, last=118)
    s.ms(1, 119, gap=0)
    window_closed = s.time[0]
    search_end = s.busy[1]

    # the next window fills while the engine searches and then waits
    for index in range(IDLE_MS):
        s.wait(window_closed + (index + 1) * MS_CYCLES - s.time[0] - 1)
        s.ms(0, index, gap=0)
        if s.outstanding and s.time[0] > search_end:
            s.drain()
        if s.outstanding:
            s.read_status(mask=~(STATUS_LIST_VALID | STATUS_LAST_WINDOW), during_search=True)
        else:
            s.read_status()
    s.read_top()

    # the power window holds two whole milliseconds after the last record
    start = window_closed + IDLE_POWER_START
    if start < search_end or start + IDLE_POWER_CYCLES > s.time[0] - MS_CYCLES // 10:
        raise ScheduleError(f"{s.name}: the power window is not inside the idle stretch")
    s.idle_window = (start, start + IDLE_POWER_CYCLES)

    # wake-up after the idle stretch, and a new gain for the window that opens right after the
    # filling one closes
    s.configure(norm=NORM_HALF, bins=BINS_C)
    s.window_of(0, first=IDLE_MS, last=118)
    s.ms(0, 119, gap=0)
    s.window_of(2, gap=70)
    s.drain()
    s.read_status()
    s.read_top()


def beats(s):
    s.configure(norm=NORM_UNITY, bins=BINS_C)

    # beats before the first epoch
    s.ms(1, 5, BEATS_HEADLESS, gap=20)
    s.read_status()
    s.clear_status()
    s.read_status()

    # out of order
    for index in range(120):
        s.ms(0, index, BEATS_SWAP if index == 33 else 0)
    s.wait(200)
    s.read_status()
    s.clear_status()

    # a beat dropped in an open window makes it incomplete
    for index in range(120):
        s.ms(2, index, BEATS_REPEAT if index == 50 else 0)
    s.wait(200)
    s.read_status()
    s.clear_status()
    for index in range(120):
        s.ms(1, index, BEATS_STRAY_EPOCH if index == 70 else 0)
    s.wait(200)
    s.read_status()
    s.clear_status()

    # a complete window after the errors is searched
    s.window_of(2)
    s.drain()
    s.read_status()
    s.clear_status()

    # missing beats
    for index in range(120):
        s.ms(3, index, BEATS_DROP_MIDDLE if index == 0 else 0)
    for index in range(120):
        s.ms(0, index, BEATS_DROP_LAST if index == 64 else 0)
    s.wait(200)
    s.read_status()
    s.clear_status()

    # beat 15 of millisecond 119 missing: the next epoch closes it and opens the next window
    for index in range(120):
        s.ms(2, index, BEATS_DROP_LAST if index == 119 else 0)
    for index in range(120):
        s.ms(3, index)
    s.drain()
    s.read_status()
    s.read_top()
    s.clear_status()

    # beats without an epoch between windows are dropped and leave the next window whole
    s.ms(1, 17, BEATS_HEADLESS)
    s.window_of(0)
    s.drain()
    s.read_status()


def config(s):
    s.configure(norm=NORM_UNITY, bins=BINS_A)
    s.window_of(0)
    s.drain()

    # held until committed
    s.write(REG_BIN_COUNT, BINS_B[0], settle=False)
    s.write(REG_BIN_START, BINS_B[1], settle=False)
    s.write(REG_BIN_STEP, BINS_B[2])
    for register in (REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP):
        s.read_register(register)
    s.window_of(2)
    s.drain()
    s.read_status()

    # commit in mid-window
    s.window_of(3, last=59)
    s.write(REG_CTRL, 3)
    s.window_of(3, first=60)
    s.drain()
    s.read_status()
    s.read_top()

    # WINDOW moved in mid-window
    s.window_of(1, last=39)
    s.write(REG_WINDOW, 30)
    s.window_of(1, first=40)
    s.drain()
    s.window_of(2, last=29)
    s.window_of(0)
    s.drain()
    s.read_status()

    # disabled in mid-window, enabled again before the aligned epoch
    s.window_of(3, last=49)
    s.write(REG_CTRL, 0)
    s.read_status()
    s.window_of(3, first=50, last=99)
    s.write(REG_CTRL, 1)
    s.window_of(3, first=100)
    s.window_of(2, last=29)
    s.read_status()
    s.clear_status()
    s.window_of(2)
    s.drain()
    s.read_status()

    # register values are clamped by the engine only
    s.write(REG_WINDOW, 125)
    s.write(REG_BIN_COUNT, 0, settle=False)
    s.write(REG_CTRL, 3)
    for register in (REG_WINDOW, REG_BIN_COUNT):
        s.read_register(register)
    s.window_of(0, last=118)
    s.window_of(1)
    s.drain()
    s.read_status()
    s.read_top()

    # a disable that meets the closing beat, with a new set committed just before it
    s.write(REG_CTRL, 0)
    s.configure(norm=NORM_UNITY, bins=RACE_OLD, window=0)
    s.align(0)
    for trial, delay in enumerate(RACE_DELAYS):
        data = (0, 2, 3)[trial % 3]
        for address, value in zip(BIN_REGISTERS, RACE_OLD):
            s.write(address, value, settle=False)
        s.write(REG_CTRL, 3)
        for address, value in zip(BIN_REGISTERS, RACE_NEW):
            s.write(address, value, settle=False)
        s.window_of(data, gap=0, last=118)
        s.racing_disable(data, delay)
        s.drain()
    s.clear_status()
    s.read_status()
    for register in BIN_REGISTERS:
        s.read_register(register)


def overrun(s):
    s.configure(norm=NORM_UNITY, bins=BINS_A)
    s.window_of(0)
    s.window_of(2)
    s.drain()
    s.read_status()
    s.window_of(3)
    s.drain()
    s.read_status()
    s.clear_status()
    s.read_status()
    s.read_top()


def reset_core(s):
    s.configure(norm=NORM_UNITY, bins=BINS_A, window=1)
    s.ms(1, 0)
    s.window_of(0)
    s.wait(3000)
    s.window_of(2, last=30)
    s.reset(RESET_CORE)

    # epoch in the first cycle after the core leaves reset has count 0
    s.ms(1, 0, gap=100)
    s.read_status()
    s.read_top()
    s.window_of(3)
    s.drain()
    s.read_status()
    s.read_top()
    s.clear_status()
    s.read_status()
    for register in (REG_CTRL, REG_NORM, REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP, REG_WINDOW):
        s.read_register(register)

    # no transfer has reached the engine in the first cycle after release, so an aligned
    # epoch there opens no window
    s.write(REG_WINDOW, 0)
    s.reset(RESET_CORE)
    s.ms(2, 0, gap=100)
    s.window_of(2, first=1)
    s.window_of(0)
    s.drain()
    s.read_status()
    s.clear_status()

    # test mode takes rst_n past the synchronizer, and the engine then runs as usual
    s.test_mode(1)
    s.reset(RESET_CORE)
    s.wait(120)
    s.read_status(STATUS_ENABLED | STATUS_CORE_RESET)
    s.window_of(1)
    s.drain()
    s.read_status()
    s.read_top()
    s.test_mode(0)


def reset_ahb(s):
    s.configure(norm=NORM_HALF, bins=BINS_B, window=5)
    s.ms(1, 0)
    s.align(5)
    s.window_of(3)
    s.drain()
    s.align(5)
    s.window_of(0)
    s.wait(3000)
    s.window_of(2, last=30)
    s.reset(RESET_AHB, hold_hready=True)

    # write in the first cycle after the release, with hready held by the fabric
    s.write(REG_NORM, NORM_UNITY)
    for register in (REG_CTRL, REG_NORM, REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP, REG_WINDOW):
        s.read_register(register)
    s.read_status(during_search=True)
    s.read_top(during_search=True)
    s.window_of(2, first=31, last=60)
    s.drain()
    s.read_status()
    s.read_top()
    s.configure(norm=NORM_UNITY, bins=BINS_A, window=80)
    s.align(80)
    s.window_of(1)
    s.drain()
    s.read_status()
    s.read_top()

    # hresetn alone returns the committed set to 32 bins at phase step 0, and uncommitted
    # writes after it change nothing. every bin then ties, so the search time shows the count.
    s.configure(norm=NORM_UNITY, bins=BINS_B, window=80)
    s.reset(RESET_AHB)
    s.write(REG_NORM, NORM_UNITY, settle=False)
    s.write(REG_WINDOW, 80, settle=False)
    for address, value in zip(BIN_REGISTERS, BINS_A):
        s.write(address, value, settle=False)
    s.write(REG_CTRL, 1)
    s.align(80)
    s.figure(32)
    s.window_of(3)
    s.drain()
    s.read_status()
    s.read_top()


def reset_sweep(s):
    s.configure(norm=NORM_UNITY, bins=BINS_A)
    sets = (BINS_A, BINS_D)
    iteration = 0
    for kind in (RESET_CORE, RESET_AHB, RESET_BOTH):
        for offset in range(0, 260, 10):
            bins = sets[iteration % 2]
            iteration += 1
            s.write(REG_BIN_COUNT, bins[0], settle=False)
            s.write(REG_BIN_START, bins[1], settle=False)
            s.write(REG_BIN_STEP, bins[2], settle=False)
            s.write(REG_CTRL, 3, settle=False)
            s.wait_ns(offset)
            s.reset(kind)
            s.wait(120)
            if kind & RESET_AHB:
                for register in (REG_CTRL, REG_BIN_COUNT, REG_BIN_START, REG_BIN_STEP):
                    s.read_register(register)
                s.read_status(STATUS_ENABLED)
                s.configure(norm=NORM_UNITY, bins=bins)
            s.read_status(STATUS_ENABLED | (STATUS_CORE_RESET if kind == RESET_CORE else 0))
            if kind == RESET_CORE:
                s.clear_status()
            if offset in (120, 250):
                s.window_of(0 if offset == 120 else 3)
                s.drain()
                s.read_status()


def held_recovery(s, kind, hclk_first, norm, bins):
    """First transfers after a held reset, the registers and STATUS, then the configuration
    again where hresetn cleared it"""
    if kind & RESET_AHB and hclk_first:
        s.read_register(REG_NORM)
    if kind & RESET_CORE:
        s.ms(2, 0, gap=100)
    elif not hclk_first:
        s.read_register(REG_NORM)
    s.wait(150)
    for register in REGISTERS:
        s.read_register(register)
    s.read_status()
    s.read_top()
    s.clear_status()
    if kind & RESET_AHB:
        s.configure(norm=norm, bins=bins, window=HELD_WINDOW)
    s.wait(100)
    s.read_status()


def held_window(s, data):
    if s.epoch_count is None:
        s.ms(1, 0, gap=100)
    s.align(HELD_WINDOW)
    s.window_of(data, gap=0)
    s.drain()
    s.read_status()
    s.read_top()


def held_power_up(s):
    # the first clk edge takes an epoch, which opens no window
    s.held_reset(RESET_BOTH, length_ns=100, phase_ns=7)
    s.ms(1, 0, gap=100)
    s.read_register(REG_ID)
    for register in REGISTERS:
        s.read_register(register)
    s.wait(100)
    s.read_status()
    s.read_top()
    s.configure(norm=NORM_HALF, bins=BINS_HELD, window=HELD_WINDOW)
    held_window(s, 0)


def held_cuts(s, cuts):
    for trial, (kind, last, hclk_first, phase, length, cycles, read) in enumerate(cuts):
        data = (2, 3, 0)[trial % 3]
        s.align(HELD_WINDOW)
        s.window_of(data, gap=0, last=last)
        s.held_reset(kind, length_ns=length, hclk_first=hclk_first, phase_ns=phase,
                     clk_cycles=cycles, read_in_flight=read)
        held_recovery(s, kind, hclk_first, NORM_HALF, BINS_HELD)
        held_window(s, data)


def held_bursts(s, kind):
    s.configure(norm=NORM_UNITY, bins=BINS_HELD_NEXT, window=HELD_WINDOW)
    for trial, lead in enumerate(range(-2, 9)):
        hclk_first = trial % 3 == 1
        s.align(HELD_WINDOW)
        s.window_of((0, 2, 3)[trial % 3], gap=0)
        s.held_reset(kind, hclk_first=hclk_first, phase_ns=7 * trial % 32, lead=lead)
        held_recovery(s, kind, hclk_first, NORM_UNITY, BINS_HELD_NEXT)
    held_window(s, 1)


def held_phases(s, kind):
    # after a reset of both, the transfers run at a fixed phase, and the next hold moves by
    # one clk or hclk cycle
    for step in range(60):
        clk_cycles, hclk_cycles = (step, 0) if step < 48 else (0, step - 47)
        s.held_reset(RESET_BOTH, phase_ns=5)
        s.write(REG_CTRL, 1, settle=False)
        s.held_reset(kind, hclk_first=step % 2 == 1, phase_ns=11 * step % 32,
                     clk_cycles=clk_cycles, hclk_cycles=hclk_cycles,
                     read_in_flight=step % 5 == 2)
        if kind & RESET_AHB:
            s.read_register(REG_NORM)
        s.wait(150)
        s.read_status()
        if kind == RESET_CORE:
            s.clear_status()
        else:
            s.write(REG_CTRL, 1)
            s.wait(70)
            s.read_status()
    s.configure(norm=NORM_UNITY, bins=BINS_HELD if kind != RESET_AHB else BINS_HELD_NEXT,
                window=HELD_WINDOW)
    held_window(s, (0, 2, 3)[kind - 1])


def held_exit(s):
    # out of test mode, the engine searches as in functional mode
    s.test_mode(0)
    s.configure(norm=NORM_GAIN12, bins=BINS_A, window=HELD_WINDOW)
    held_window(s, 1)


def reset_held(s):
    held_power_up(s)
    held_cuts(s, ((RESET_AHB, 45, True, 13, 150, 1, False),
                  (RESET_BOTH, 70, False, 31, 100, 2, True),
                  (RESET_AHB, 118, False, 22, 100, 0, True),
                  (RESET_BOTH, 5, True, 9, 120, 1, False),
                  (RESET_BOTH, 20, False, 0, 100, 0, True),
                  (RESET_AHB, 95, True, 4, 250, 3, False)))
    held_bursts(s, RESET_BOTH)

    # hresetn alone while the records are sent: the search finishes and sends all of them
    s.align(HELD_WINDOW)
    s.window_of(3, gap=0)
    for trial, lead in enumerate(range(-2, 9)):
        s.held_reset(RESET_AHB, hclk_first=trial % 2 == 1, phase_ns=5 * trial % 32, lead=lead)
        s.read_register(REG_NORM)
    s.drain()
    s.read_status()
    s.read_top()
    s.configure(norm=NORM_UNITY, bins=BINS_HELD, window=HELD_WINDOW)
    s.clear_status()

    for kind in (RESET_BOTH, RESET_AHB):
        held_phases(s, kind)
    held_exit(s)


# rst_n alone, with the register file left running
def reset_held_core(s):
    held_power_up(s)
    held_cuts(s, ((RESET_CORE, 20, False, 0, 100, 0, True),
                  (RESET_CORE, 95, True, 4, 250, 3, False)))
    held_bursts(s, RESET_CORE)
    held_phases(s, RESET_CORE)
    held_exit(s)


TESTS = {
    "normal": normal,
    "workload": workload,
    "withheld": withheld,
    "idle": idle,
    "beats": beats,
    "config": config,
    "overrun": overrun,
    "reset_core": reset_core,
    "reset_ahb": reset_ahb,
    "reset_sweep": reset_sweep,
    "reset_held": reset_held,
    "reset_held_core": reset_held_core,
}

DATA_SEEDS = ((11, False), (12, True), (13, False), (14, False))


def write_hex(path, values, digits, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("tests", nargs="*", default=sorted(TESTS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    sets = [data_set(seed, saturating) for seed, saturating in DATA_SEEDS]
    for index, words in enumerate(sets):
        write_hex(os.path.join(arguments.out, f"sums{index}.hex"), words, 32,
                  f"generated by {GENERATOR}: raw sums of data set {index}")

    for name in arguments.tests:
        schedule = Schedule(name, sets)
        TESTS[name](schedule)
        schedule.end()
        records = []
        for block in range(len(schedule.blocks)):
            for choice in schedule.records(block):
                records.extend(choice)
        write_hex(os.path.join(arguments.out, f"{name}_schedule.hex"), schedule.words, 8,
                  f"generated by {GENERATOR}: bench schedule of test {name}")
        write_hex(os.path.join(arguments.out, f"{name}_records.hex"), records or [0], 16,
                  f"generated by {GENERATOR}: expected records of test {name}, "
                  "each bin set of each window in cell order")
        print(f"{name}: {len(schedule.words)} words, {len(schedule.blocks)} searched windows, "
              f"about {schedule.time[1]} cycles")
        if hasattr(schedule, "idle_window"):
            start, end = schedule.idle_window
            print(f"{name}: power window from cycle {start} to {end} of the schedule")


if __name__ == "__main__":
    main()

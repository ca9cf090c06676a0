from . import bse_model

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_NORM = 0x00C
REG_BIN_COUNT = 0x010
REG_BIN_START = 0x014
REG_BIN_STEP = 0x018
REG_WINDOW = 0x01C
REG_TOP_POWER = 0x040
REG_TOP_INFO = 0x060

ID_VALUE = 0x42534501
RESET_VALUES = {REG_CTRL: 0, REG_NORM: 0x14, REG_BIN_COUNT: 0x20,
                REG_BIN_START: 0, REG_BIN_STEP: 0, REG_WINDOW: 0}
READ_MASKS = {REG_CTRL: 0x1, REG_NORM: 0x1F1F, REG_BIN_COUNT: 0x3F,
              REG_BIN_START: 0xFFFF, REG_BIN_STEP: 0xFFFF, REG_WINDOW: 0x7F}

STATUS_OVERRUN = 1 << 8
STATUS_INCOMPLETE = 1 << 9
STATUS_BEAT_ERROR = 1 << 10
STATUS_CORE_RESET = 1 << 11
STATUS_LIST_VALID = 1 << 12
STATUS_ENABLED = 1 << 13
STATUS_LAST_WINDOW = 0xFF

OP_END = 0x0
OP_MS = 0x1
OP_WAIT = 0x2
OP_WRITE = 0x3
OP_READ = 0x4
OP_DRAIN = 0x5
OP_FIGURE = 0x6
OP_EXPECT = 0x7
OP_RESET = 0x8
OP_TEST_MODE = 0x9
OP_HELD = 0xA

RESET_CORE = 1
RESET_AHB = 2
RESET_BOTH = 3

# beats of each kind of millisecond: (epoch, beat, inverted data)
BEAT_LISTS = {
    0: [(b == 0, b, False) for b in range(16)],
    1: [(b == 0, b, False) for b in range(16)],
    2: [(b == 0, b, False) for b in (0, 1, 2, 3, 4, 6, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15)],
    3: [(b == 0, b, False) for b in range(8)] + [(False, 7, True)]
       + [(False, b, False) for b in range(8, 16)],
    4: [(b == 0, b, False) for b in range(16) if b != 9],
    5: [(b == 0, b, False) for b in range(15)],
    6: [(b == 0, b, False) for b in range(9)] + [(True, 3, True)]
       + [(False, b, False) for b in range(9, 16)],
    7: [(False, b, False) for b in range(1, 16)],
    8: [(False, 15, False)],
}
BEATS_NORMAL = 0
BEATS_GAPS = 1
BEATS_SWAP = 2
BEATS_REPEAT = 3
BEATS_DROP_MIDDLE = 4
BEATS_DROP_LAST = 5
BEATS_STRAY_EPOCH = 6
BEATS_HEADLESS = 7
BEATS_LAST_ONLY = 8

# clk cycles taken by one bench AHB transfer, lower and upper bound
AHB_CYCLES = (4, 9)
# cycles for a register write to reach the engine (two transfers)
SETTLE_CYCLES = 80


class ScheduleError(Exception):
    pass


class Schedule:
    """Writes a bench schedule and predicts what the block must show for it."""

    def __init__(self, name, data_sets):
        self.name = name
        self.data_sets = data_sets
        self.words = []
        self.blocks = []
        self.time = [0, 0]
        self.expect_after_ms = False
        self.test_level = 0
        self._reset_register_file()
        self._reset_core()
        self.status_known = {STATUS_CORE_RESET: False, STATUS_INCOMPLETE: True}

    # register file and engine state

    def _reset_register_file(self):
        self.regs = dict(RESET_VALUES)
        self.committed = (0x20, 0, 0)
        self.overrun = False
        self.incomplete = False
        self.beat_error = False
        self.core_reset_flag = False
        self.list_known = False
        self.list_valid = False
        self.last_window = 0
        self.top = []

    def _reset_register_file_by(self, kind):
        # the list and LAST_WINDOW follow the core again after one status transfer
        kept = (self.list_known, self.list_valid, self.last_window, self.top)
        self._reset_register_file()
        self.status_known[STATUS_INCOMPLETE] = True
        if kind == RESET_AHB:
            self.list_known, self.list_valid, self.last_window, self.top = kept

    def _reset_core(self):
        self.engine_enable = False
        self.engine_norm = RESET_VALUES[REG_NORM]
        self.engine_window = 0
        self.pending_set = (0x20, 0, 0)
        self.epoch_count = None
        self.ms_open = False
        self.last_beat = 15
        self.window = None
        self.next_window_number = 0
        self.busy = (0, 0)
        self.busy_optional = False
        self.outstanding = []
        self.enable_after = None
        self.stale_window = None

    def _config_to_engine(self):
        self.engine_enable = bool(self.regs[REG_CTRL] & 1)
        self.engine_norm = self.regs[REG_NORM] & 0x1F1F
        self.engine_window = min(self.regs[REG_WINDOW] & 0x7F, 119)
        count, start, step = self.committed
        self.pending_set = (bse_model.clamp_bin_count(count), start & 0xFFFF, step & 0xFFFF)
        if not self.engine_enable and self.window is not None:
            self._close(False)

    def _advance(self, low, high=None):
        self.time[0] += low
        self.time[1] += low if high is None else high

    # windows

    def _close(self, complete, sets=None):
        window = self.window
        self.window = None
        if not complete:
            self.incomplete = True
            return
        optional = sets is not None
        sets = sets or [self.pending_set]
        lo, hi = self.time
        if lo >= self.busy[1]:
            shortest = min(-(-count // 2) for count, _, _ in sets)
            longest = max(count for count, _, _ in sets)
            self.busy = (lo + 32 * shortest * 160, hi + 32 * longest * 190 + 1500)
            self.busy_optional = optional
            self.blocks.append({"window": window["number"], "data": window["data"],
                                "norm": window["norm"], "sets": sets, "optional": optional})
            self.outstanding.append(len(self.blocks) - 1)
            self.expect_after_ms = True
        elif hi < self.busy[0] and not self.busy_optional and not optional:
            self.overrun = True
        else:
            raise ScheduleError(f"{self.name}: window {window['number']} closes "
                                "while the previous search may or may not run")

    def _expect_word(self, block):
        return (OP_EXPECT << 28 | (0x400 if block["optional"] else 0)
                | (len(block["sets"]) - 1) << 8 | block["window"])

    def _settle(self):
        if self.enable_after is not None and self.time[0] >= self.enable_after:
            self.enable_after = None
            self._config_to_engine()

    def _epoch(self):
        self._settle()
        if self.enable_after is not None and self.time[0] > self.enable_after - SETTLE_CYCLES + 2:
            raise ScheduleError(f"{self.name}: epoch while the first transfer after reset travels")
        if self.ms_open and self.last_beat != 15 and self.window is not None:
            self.window["complete"] = False
        self.epoch_count = 0 if self.epoch_count is None else (self.epoch_count + 1) % 120
        if self.stale_window is not None:
            until, count = self.stale_window
            if self.time[0] >= until:
                self.stale_window = None
            elif self.epoch_count == count:
                raise ScheduleError(f"{self.name}: aligned epoch before the disable after "
                                    "hresetn arrives")
        if self.window is not None:
            if self.window["ms"] == 119:
                self._close(False)
            else:
                self.window["ms"] += 1
        if self.window is None and self.engine_enable and self.epoch_count == self.engine_window:
            self.window = {"number": self.next_window_number, "ms": 0, "complete": True,
                           "norm": self.engine_norm, "data": {}}
            self.next_window_number = (self.next_window_number + 1) & 0xFF
        self.ms_open = True
        self.last_beat = 0

    def _beat(self, epoch, beat, word):
        if epoch and beat == 0:
            self._epoch()
        elif not epoch and self.ms_open and beat > self.last_beat:
            if beat != self.last_beat + 1 and self.window is not None:
                self.window["complete"] = False
            self.last_beat = beat
        else:
            self.beat_error = True
            if self.window is not None:
                self.window["complete"] = False
            return
        if self.window is None:
            return
        self.window["data"][(self.window["ms"], beat)] = word
        if self.window["ms"] == 119 and beat == 15:
            self._close(self.window["complete"])

    # commands

    def _emit(self, *words):
        self._settle()
        self.words.extend(word & 0xFFFFFFFF for word in words)

    def ms(self, data_set, index, beats_kind=BEATS_NORMAL, gap=2):
        self.expect_after_ms = False
        self._emit(OP_MS << 28 | data_set << 26 | index << 19 | beats_kind << 15 | gap)
        beats = BEAT_LISTS[beats_kind]
        for position, (epoch, beat, inverted) in enumerate(beats):
            word = self.data_sets[data_set][index * 16 + beat]
            if inverted:
                word ^= (1 << 128) - 1
            self._beat(epoch, beat, word)
            self._advance(1)
            if beats_kind == BEATS_GAPS and position != len(beats) - 1:
                self._advance(1)
        self._advance(gap)
        if self.expect_after_ms:
            self._emit(self._expect_word(self.blocks[-1]))

    def window_of(self, data_set, gap=2, first=0, last=119):
        for index in range(first, last + 1):
            self.ms(data_set, index, gap=gap)

    def align(self, count, data_set=1):
        """sends filler milliseconds until the next epoch has the given count"""
        while self.epoch_count is not None and (self.epoch_count + 1) % 120 != count:
            self.ms(data_set, (self.epoch_count + 1) % 120)

    def wait(self, cycles):
        self._emit(OP_WAIT << 28 | cycles)
        self._advance(cycles)

    def wait_ns(self, nanoseconds):
        self.wait(int(nanoseconds / 9.775))

    def racing_disable(self, data_set, delay, gap=2):
        """Ends the open window with a commit, a disable and, `delay` cycles later, its last
        beat. Depending on when the two arrive, the window is not searched or is searched with
        the old or the new set."""
        self.ms(data_set, 119, BEATS_DROP_LAST, gap=0)
        if self.window is None or self.window["ms"] != 119 or self.enable_after is not None:
            raise ScheduleError(f"{self.name}: no window to close with a racing disable")
        previous = self.pending_set
        self._emit(OP_WRITE << 28 | REG_CTRL, 3)
        self._advance(*AHB_CYCLES)
        self.committed = (self.regs[REG_BIN_COUNT], self.regs[REG_BIN_START],
                          self.regs[REG_BIN_STEP])
        self._emit(OP_WRITE << 28 | REG_CTRL, 0)
        self._advance(*AHB_CYCLES)
        self.regs[REG_CTRL] = 0
        self.wait(delay)

        count, start, step = self.committed
        committed = (bse_model.clamp_bin_count(count), start & 0xFFFF, step & 0xFFFF)
        sets = [previous] + ([committed] if committed != previous else [])
        self.expect_after_ms = False
        self._emit(OP_MS << 28 | data_set << 26 | 119 << 19 | BEATS_LAST_ONLY << 15 | gap)
        word = self.data_sets[data_set][119 * 16 + 15]
        if not (self.ms_open and self.last_beat == 14):
            raise ScheduleError(f"{self.name}: the racing beat is not the next in order")
        self.last_beat = 15
        self.window["data"][(119, 15)] = word
        self._close(self.window["complete"], sets)
        self._advance(1 + gap)
        if self.expect_after_ms:
            self._emit(self._expect_word(self.blocks[-1]))
        self.engine_enable = False
        self.pending_set = committed
        self.status_known[STATUS_INCOMPLETE] = False

    def write(self, address, value, settle=True):
        self._emit(OP_WRITE << 28 | address, value)
        self._advance(*AHB_CYCLES)
        if address == REG_CTRL:
            self.regs[REG_CTRL] = value & 1
            if value & 2:
                self.committed = (self.regs[REG_BIN_COUNT], self.regs[REG_BIN_START],
                                  self.regs[REG_BIN_STEP])
        elif address == REG_STATUS:
            if value & STATUS_OVERRUN:
                self.overrun = False
            if value & STATUS_INCOMPLETE:
                self.incomplete = False
                self.status_known[STATUS_INCOMPLETE] = True
            if value & STATUS_BEAT_ERROR:
                self.beat_error = False
            if value & STATUS_CORE_RESET:
                self.core_reset_flag = False
                self.status_known[STATUS_CORE_RESET] = True
        elif address in RESET_VALUES:
            self.regs[address] = value & READ_MASKS[address]
        if address != REG_STATUS and self.enable_after is None:
            self._config_to_engine()
        if settle:
            self.wait(SETTLE_CYCLES)

    def configure(self, enable=1, norm=0x14, bins=(2, 0, 0), window=0, commit=True):
        self.write(REG_NORM, norm, settle=False)
        self.write(REG_WINDOW, window, settle=False)
        self.write(REG_BIN_COUNT, bins[0], settle=False)
        self.write(REG_BIN_START, bins[1], settle=False)
        self.write(REG_BIN_STEP, bins[2], settle=False)
        self.write(REG_CTRL, enable | (2 if commit else 0))

    def read(self, address, expected, mask=0xFFFFFFFF):
        self._emit(OP_READ << 28 | address, expected, mask)
        self._advance(*AHB_CYCLES)

    def read_register(self, address):
        if address == REG_ID:
            self.read(address, ID_VALUE)
        else:
            self.read(address, self.regs.get(address, 0) & READ_MASKS.get(address, 0))

    def status_value(self):
        self._settle()
        value = self.last_window
        value |= STATUS_OVERRUN if self.overrun else 0
        value |= STATUS_INCOMPLETE if self.incomplete else 0
        value |= STATUS_BEAT_ERROR if self.beat_error else 0
        value |= STATUS_CORE_RESET if self.core_reset_flag else 0
        value |= STATUS_LIST_VALID if self.list_valid else 0
        value |= STATUS_ENABLED if self.engine_enable else 0
        mask = 0xFFFFFFFF
        if not self.list_known:
            mask &= ~(STATUS_LIST_VALID | STATUS_LAST_WINDOW)
        for field, known in self.status_known.items():
            if not known:
                mask &= ~field
        return value, mask

    def read_status(self, mask=0xFFFFFFFF, during_search=False):
        if self.outstanding and not during_search:
            raise ScheduleError(f"{self.name}: STATUS read while records are due")
        value, known = self.status_value()
        self.read(REG_STATUS, value, mask & known)

    def clear_status(self):
        self.write(REG_STATUS, STATUS_OVERRUN | STATUS_INCOMPLETE | STATUS_BEAT_ERROR
                   | STATUS_CORE_RESET, settle=False)

    def read_top(self, during_search=False):
        if (self.outstanding and not during_search) or not self.list_known:
            raise ScheduleError(f"{self.name}: list read while it is not known")
        for rank in range(8):
            record = self.top[rank] if rank < len(self.top) else 0
            self.read(REG_TOP_POWER + 4 * rank, record >> 32)
            self.read(REG_TOP_INFO + 4 * rank, record & 0xFFFFFFFF)

    def drain(self):
        lo, hi = self.time
        timeout = max(self.busy[1] - lo, 0) + 3000
        self._emit(OP_DRAIN << 28 | timeout)
        self.time = [max(lo, self.busy[0]), max(hi, self.busy[1])]
        if self.outstanding:
            # the bench has waited for the records, so the engine is idle whatever the clocks did
            self.busy = (0, 0)
            self.time[1] = self.time[0]
        for block_index in self.outstanding:
            block = self.blocks[block_index]
            if block["optional"]:
                self.list_known = False
                continue
            records = self.records(block_index)[0]
            self.top = bse_model.strongest(records)
            self.last_window = block["window"]
            self.list_valid = True
            self.list_known = True
        self.outstanding = []
        self.busy_optional = False

    def figure(self, bin_count):
        self._emit(OP_FIGURE << 28 | bin_count)

    def reset(self, kind, length_ns=100, hold_hready=False):
        self._emit(OP_RESET << 28 | length_ns << 8 | (4 if hold_hready else 0) | kind)
        self._advance(int(length_ns / 9.775) + 4, int(length_ns / 9.775) + 12)
        if kind & RESET_AHB:
            self._reset_register_file_by(kind)
        if kind == RESET_CORE:
            self._reset_core()
            self.outstanding = []
            self.core_reset_flag = True
            self.list_known = True
            self.list_valid = False
            self.last_window = 0
            self.top = []
            self.enable_after = self.time[0] + SETTLE_CYCLES
        elif kind == RESET_AHB:
            self._config_to_engine()
            self.status_known[STATUS_CORE_RESET] = True
        else:
            self._reset_core()
            self.outstanding = []
            self.status_known[STATUS_CORE_RESET] = False

    def held_reset(self, kind, length_ns=100, hclk_first=False, phase_ns=0, clk_cycles=0,
                   hclk_cycles=0, lead=None, read_in_flight=False):
        """Stops both clocks low, pulses the resets and starts the clocks again, as a tester
        does in test mode. As the first command it is the power-up reset."""
        power_up = not self.words
        if power_up:
            if kind != RESET_BOTH or lead is not None or read_in_flight:
                raise ScheduleError(f"{self.name}: the power-up held reset must pulse both resets")
            self.test_level = 1
        if not self.test_level:
            raise ScheduleError(f"{self.name}: held reset in functional mode")
        if length_ns < 100 or length_ns > 0xFFF or not 0 <= phase_ns < 32:
            raise ScheduleError(f"{self.name}: held reset of {length_ns} ns at phase {phase_ns}")
        if lead is not None and (not self.outstanding
                                 or self.blocks[self.outstanding[-1]]["optional"]):
            raise ScheduleError(f"{self.name}: hold placed by records with no records due")
        if lead is not None and read_in_flight:
            raise ScheduleError(f"{self.name}: the read before a hold would move it off the burst")

        timing = clk_cycles | hclk_cycles << 8
        if lead is not None:
            timing |= 1 << 24 | (lead & 0xFF) << 16
        norm = self.regs[REG_NORM] & READ_MASKS[REG_NORM] if read_in_flight else 0
        self._emit(OP_HELD << 28 | length_ns << 12 | phase_ns << 4 | (8 if read_in_flight else 0)
                   | (4 if hclk_first else 0) | kind, timing, norm)

        # no clk edge while the clocks are held, so only the waits before the hold count
        if lead is not None:
            self.time = [self.time[0], max(self.time[1], self.busy[1])]
        else:
            self._advance(clk_cycles + 2 * hclk_cycles, clk_cycles + 3 * hclk_cycles + 12
                          + (8 if read_in_flight else 0))

        if kind & RESET_AHB:
            self._reset_register_file_by(kind)
        if kind & RESET_CORE:
            self._reset_core()
            self.list_known = True
            self.list_valid = False
            self.last_window = 0
            self.top = []
        # CORE_RESET is set by rst_n alone and stays 0 after both, as no clock edge comes
        # between the two resets
        self.status_known[STATUS_CORE_RESET] = True
        if kind == RESET_CORE:
            self.core_reset_flag = True
            self.enable_after = self.time[0] + SETTLE_CYCLES
        elif kind == RESET_AHB:
            if self.engine_enable and self.window is None:
                self.stale_window = (self.time[0] + SETTLE_CYCLES, self.engine_window)
            self._config_to_engine()

    def test_mode(self, value):
        self._emit(OP_TEST_MODE << 28 | value)
        self.test_level = value

    def end(self):
        if self.outstanding:
            raise ScheduleError(f"{self.name}: schedule ends with records due")
        self._emit(OP_END << 28)

    # expected records

    def records(self, block_index):
        """one list of 128 records for each bin set that the window may use"""
        block = self.blocks[block_index]
        if "records" not in block:
            raw = [[None] * bse_model.CELLS for _ in range(bse_model.WINDOW_MS)]
            for (ms, beat), word in block["data"].items():
                for index, cell in enumerate(bse_model.beat_cells(word)):
                    raw[ms][8 * beat + index] = cell
            block["records"] = [bse_model.search_window(raw, block["norm"], count, start, step,
                                                     block["window"])
                                for count, start, step in block["sets"]]
        return block["records"]

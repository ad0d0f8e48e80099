# ----------------------------------------------------------------------------
# msr_model.py : bit-exact transaction-level model of msr
# ----------------------------------------------------------------------------
import numpy as np

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------
SIZE = 64
PIXELS = SIZE * SIZE
FRAME_SIZE = 2 * SIZE
BEATS = FRAME_SIZE * FRAME_SIZE // 2

GAP_CYCLES = 96
DRAIN_CYCLES = 12800

# One lane sends a beat at most every second cycle, from the cycle after row 1
# of subframe 3 is complete.
BEAT_CYCLES = 2

# EARLY_FRAME needs more than 15 row pairs of the sealed frame still to send.
# The one-lane drain at full load ends about 12,439 cycles after the last
# pixel and a row pair takes 256 cycles, so a start after g idle cycles is
# early while g < 12,439 - 1 - 15 x 256 = 8,598. The model refuses a start
# within EARLY_MARGIN of that limit.
EARLY_ROW_PAIRS = 15
EARLY_CYCLES = 8598
EARLY_MARGIN = 100

# An abort that cuts a sealed frame must fall this far inside its drain.
DRAIN_MARGIN = 300

# An abort this close to the pixel that starts an offset update leaves the
# outcome to the pipeline latency, so the model refuses such a stimulus.
UPDATE_WINDOW = 64
FLUSH_WINDOW = 128

# error bits
SHORT_LINE = 0x01
LONG_LINE = 0x02
LINE_COUNT = 0x04
PHASE_ORDER = 0x08
EARLY_FRAME = 0x10
GAP = 0x20

# stimulus commands
COMMAND_MARK = 0x3FFF
BIST = 0x0001
NEXT_CONFIG = 0x0002
CORE_RESET = 0x0003
IDLE = 0x0004
ENABLE_DROP = 0x0005
IDLE_UNIT = 16384

# (row, column) place of each phase in the interleaved frame
PHASE_PLACES = ((0, 0), (0, 1), (1, 1), (1, 0))


class AmbiguousStimulus(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def correct_raw(x, gain, offset):
    x = np.asarray(x, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    return (gain * x + offset * 1024 + 2048) >> 12


def correct(x, gain, offset):
    return np.clip(correct_raw(x, gain, offset), 0, 65535)


def neighbour_sum(y):
    padded = np.pad(np.asarray(y, dtype=np.int64), 1, mode="edge")
    above = padded[:-2, 1:-1]
    below = padded[2:, 1:-1]
    left = padded[1:-1, :-2]
    right = padded[1:-1, 2:]
    return above + below + left + right


def update_error(y):
    return 4 * np.asarray(y, dtype=np.int64) - neighbour_sum(y)


def update_raw(offset, y, step):
    return np.asarray(offset, dtype=np.int64) - (update_error(y) >> step)


def update(offset, y, step):
    return np.clip(update_raw(offset, y, step), -32768, 32767)


def interleave(subframes):
    frame = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
    for phase, (row, column) in enumerate(PHASE_PLACES):
        frame[row::2, column::2] = subframes[phase]
    return frame


def presums(frame):
    padded = np.pad(np.asarray(frame, dtype=np.int64), 2, mode="edge")
    sums = {}
    for u in range(3):
        for v in range(3):
            total = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
            for row in sorted({u, -u}):
                for column in sorted({v, -v}):
                    total += padded[2 + row:2 + row + FRAME_SIZE,
                                    2 + column:2 + column + FRAME_SIZE]
            sums[u, v] = total
    return sums


def kernel_sum(frame, kernel):
    sums = presums(frame)
    total = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
    for u in range(3):
        for v in range(3):
            total += int(kernel[u][v]) * sums[u, v]
    return total


def deconvolve(frame, kernel):
    return np.clip((kernel_sum(frame, kernel) + 256) >> 9, 0, 65535)


def frame_beats(image):
    image = np.asarray(image, dtype=np.uint32)
    even = image[0::2, :]
    odd = image[1::2, :]
    return ((odd << 16) | even).reshape(-1)


# ----------------------------------------------------------------------------
# Map words
# ----------------------------------------------------------------------------
def pack_map(pixels):
    codes = np.asarray(pixels, dtype=np.int64).reshape(SIZE, SIZE // 4, 4)
    codes = (codes & 0xFFFF).astype(np.uint64)
    words = np.zeros((SIZE, SIZE // 4), dtype=np.uint64)
    for lane in range(4):
        words |= codes[:, :, lane] << np.uint64(16 * lane)
    return words.reshape(-1)


def unpack_map(words, signed):
    words = np.asarray(words, dtype=np.uint64).reshape(SIZE, SIZE // 4)
    codes = np.zeros((SIZE, SIZE // 4, 4), dtype=np.int64)
    for lane in range(4):
        codes[:, :, lane] = ((words >> np.uint64(16 * lane)) & np.uint64(0xFFFF)).astype(np.int64)
    if signed:
        codes = np.where(codes >= 32768, codes - 65536, codes)
    return codes.reshape(SIZE, SIZE)


# ----------------------------------------------------------------------------
# Stimulus and configuration words
# ----------------------------------------------------------------------------
def pixel_word(data, idle=0, frame=0, line=0, phase=0):
    if not 0 <= idle < COMMAND_MARK:
        raise ValueError("idle count out of range: %d" % idle)
    word = idle << 18
    word |= (frame & 1) << 17
    word |= (line & 1) << 16
    word |= (phase & 3) << 14
    word |= data & 0x3FFF
    return word


def command_word(code, argument=0):
    return (COMMAND_MARK << 18) | ((argument & 3) << 16) | (code & 0xFFFF)


def decode_word(word):
    if word >> 18 == COMMAND_MARK:
        return ("command", word & 0xFFFF, (word >> 16) & 3)
    return ("pixel", word >> 18, (word >> 17) & 1, (word >> 16) & 1,
            (word >> 14) & 3, word & 0x3FFF)


class Config:
    def __init__(self, step, update_enable, kernel):
        if not 2 <= step <= 8:
            raise ValueError("step out of range: %d" % step)
        self.step = step
        self.update_enable = 1 if update_enable else 0
        self.kernel = [[int(kernel[u][v]) for v in range(3)] for u in range(3)]
        for row in self.kernel:
            for value in row:
                if not -512 <= value <= 511:
                    raise ValueError("coefficient out of range: %d" % value)

    def words(self):
        words = [self.step, self.update_enable]
        for u in range(3):
            for v in range(3):
                words.append(self.kernel[u][v] & 0x3FF)
        words.append(0)
        return words


# ----------------------------------------------------------------------------
# Frame sequence
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.images = []
        self.frame_configs = []
        self.offset = None
        self.errors = 0
        self.aborted = 0
        self.unfinished = 0
        self.events = []
        self.spared = []
        self.start_gaps = []
        self.stats = {
            "correct_low": 0,
            "correct_high": 0,
            "update_low": 0,
            "update_high": 0,
            "update_down": {},
            "update_up": {},
            "kernel_low": 0,
            "kernel_high": 0,
            "presum_top": 0,
        }

    def beats(self):
        if not self.images:
            return np.zeros(0, dtype=np.uint32)
        return np.concatenate([frame_beats(image) for image in self.images])


class Model:
    def __init__(self, gain, offset, configs):
        self.gain = np.array(gain, dtype=np.int64).reshape(SIZE, SIZE)
        self.offset = np.array(offset, dtype=np.int64).reshape(SIZE, SIZE)
        self.configs = list(configs)
        if not self.configs:
            raise ValueError("at least one configuration is needed")
        self.config_index = 0
        self.result = Result()

        # time in cycles, a lower bound once a command of unknown length ran
        self.clock = -1
        self.index = -1
        self.last_unknown = -1

        # input state: wait, subframe or between
        self.state = "wait"
        self.frame = None
        self.phase = 0
        self.data = []
        self.times = []
        self.column = 0

        # last complete subframe: end time, word index, update record
        self.flush = None
        self.record = None

        # sealed frame whose lanes may still be draining
        self.drain = None

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------
    def exact_since(self, index):
        return self.last_unknown < index

    def retire_drain(self):
        if self.drain is None:
            return
        if self.clock - self.drain["time"] - 1 >= DRAIN_CYCLES:
            self.emit(self.drain)
            self.drain = None

    def emit(self, drain):
        frame = drain["frame"]
        image = deconvolve(drain["image"], frame["config"].kernel)
        self.result.images.append(image)
        self.result.frame_configs.append(frame["config"])
        stats = self.result.stats
        raw = (kernel_sum(drain["image"], frame["config"].kernel) + 256) >> 9
        stats["kernel_low"] += int(np.count_nonzero(raw < 0))
        stats["kernel_high"] += int(np.count_nonzero(raw > 65535))
        sums = presums(drain["image"])
        top = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=bool)
        for u in range(3):
            for v in range(3):
                if frame["config"].kernel[u][v] < 0:
                    top |= sums[u, v] >= 131072
        stats["presum_top"] += int(np.count_nonzero(top))

    def beats_left(self):
        # fewest beats of the sealed frame that can still be unsent
        sent = max(0, self.clock - self.drain["row1_time"] + 1) // BEAT_CYCLES
        return BEATS - min(BEATS, sent)

    def surely_draining(self):
        # The clock is a lower bound after a command of unknown length, so the
        # margin also covers the time until a command's abort takes effect.
        last_beat = self.drain["row1_time"] + BEAT_CYCLES * BEATS - 1
        return self.clock + DRAIN_MARGIN < last_beat

    def cut_drain(self):
        if self.drain is None:
            return
        since = self.clock - self.drain["time"] - 1
        if since >= DRAIN_CYCLES:
            self.emit(self.drain)
        elif self.exact_since(self.drain["index"]) and self.surely_draining():
            self.result.aborted += 1
        else:
            raise AmbiguousStimulus(
                "word %d: abort %d cycles after the last pixel of a sealed frame, "
                "whose output may or may not be complete" % (self.index, since))
        self.drain = None

    def spare_drain(self, cause):
        if self.drain is None:
            return
        if self.exact_since(self.drain["index"]) and self.surely_draining():
            self.result.spared.append((self.index, cause))

    def check_hazard(self, trigger, changed, window):
        close = changed & (self.clock - trigger < window)
        if np.any(close):
            raise AmbiguousStimulus(
                "word %d: abort within %d cycles of %d offset updates that "
                "change the map" % (self.index, window, int(np.count_nonzero(close))))

    # ------------------------------------------------------------------------
    # Subframes and frames
    # ------------------------------------------------------------------------
    def start_frame(self):
        self.frame = {"config": self.configs[self.config_index], "subframes": []}
        self.start_subframe(0)

    def start_subframe(self, phase):
        self.state = "subframe"
        self.phase = phase
        self.data = []
        self.times = []
        self.column = 0

    def accept(self, data):
        self.data.append(data)
        self.times.append(self.clock)
        self.column += 1
        if len(self.data) == PIXELS:
            self.finish_subframe(complete=True)

    def finish_subframe(self, complete):
        count = len(self.data)
        x = np.zeros(PIXELS, dtype=np.int64)
        x[:count] = self.data
        x = x.reshape(SIZE, SIZE)
        times = np.full(PIXELS, -1, dtype=np.int64)
        times[:count] = self.times
        arrived = (np.arange(PIXELS) < count).reshape(SIZE, SIZE)

        raw = correct_raw(x, self.gain, self.offset)
        y = np.clip(raw, 0, 65535)
        stats = self.result.stats
        stats["correct_low"] += int(np.count_nonzero(arrived & (raw < 0)))
        stats["correct_high"] += int(np.count_nonzero(arrived & (raw > 65535)))

        # offset word (r, w) is updated once pixel (r+1, 4w+3) is in
        rows = np.arange(SIZE).reshape(SIZE, 1)
        words = np.arange(SIZE // 4).reshape(1, SIZE // 4)
        trigger_pixel = (rows + 1) * SIZE + 4 * words + 3
        trigger_pixel[SIZE - 1, :] = PIXELS - 1
        triggered = trigger_pixel < count
        trigger_time = np.where(triggered, times[np.minimum(trigger_pixel, PIXELS - 1)], -1)

        config = self.frame["config"]
        if config.update_enable:
            new_raw = update_raw(self.offset, y, config.step)
            new = np.clip(new_raw, -32768, 32767)
            mask = np.repeat(triggered, 4, axis=1)
            changed = np.any((new != self.offset).reshape(SIZE, SIZE // 4, 4), axis=2)
            changed &= triggered
            error = update_error(y)
            down = stats["update_down"]
            up = stats["update_up"]
            down[config.step] = down.get(config.step, 0) + int(np.count_nonzero(mask & (error > 0)))
            up[config.step] = up.get(config.step, 0) + int(np.count_nonzero(mask & (error < 0)))
            stats["update_low"] += int(np.count_nonzero(mask & (new_raw < -32768)))
            stats["update_high"] += int(np.count_nonzero(mask & (new_raw > 32767)))
            self.offset = np.where(mask, new, self.offset)
        else:
            changed = np.zeros_like(triggered)
        self.record = (trigger_time, changed, trigger_pixel == PIXELS - 1)

        if not complete:
            return
        self.flush = {"time": self.clock, "index": self.index}
        self.frame["subframes"].append(y)
        self.state = "between"
        if self.phase == 3:
            self.finish_frame()

    def finish_frame(self):
        self.drain = {
            "frame": self.frame,
            "image": interleave(self.frame["subframes"]),
            "time": self.clock,
            "index": self.index,
            "row1_time": self.times[2 * SIZE - 1],
        }
        self.frame = None

    def abort(self, cut, cause):
        if self.state == "subframe":
            self.finish_subframe(complete=False)
        if self.state in ("subframe", "between") and self.record is not None:
            trigger_time, changed, last_row = self.record
            self.check_hazard(trigger_time[~last_row], changed[~last_row], UPDATE_WINDOW)
            self.check_hazard(trigger_time[last_row], changed[last_row], FLUSH_WINDOW)
        if self.frame is not None:
            self.result.aborted += 1
            self.frame = None

        # A sealed frame is cut only by EARLY_FRAME, BIST and a core reset.
        if cut:
            self.cut_drain()
        else:
            self.spare_drain(cause)
        self.state = "wait"

    # ------------------------------------------------------------------------
    # Tag checks
    # ------------------------------------------------------------------------
    def start_checks(self, phase):
        errors = 0
        if self.flush is not None:
            gap = self.clock - self.flush["time"] - 1
            exact = self.exact_since(self.flush["index"])
            if gap < GAP_CYCLES:
                if not exact:
                    raise AmbiguousStimulus("word %d: GAP depends on a command's length" % self.index)
                errors |= GAP
        if phase == 0 and self.drain is not None:
            gap = self.clock - self.drain["time"] - 1
            exact = self.exact_since(self.drain["index"])
            self.result.start_gaps.append(gap)
            if not exact and gap < EARLY_CYCLES + EARLY_MARGIN:
                raise AmbiguousStimulus("word %d: EARLY_FRAME depends on a command's length" % self.index)
            if abs(gap - EARLY_CYCLES) < EARLY_MARGIN:
                raise AmbiguousStimulus(
                    "word %d: phase 0 start %d cycles after a sealed frame, at the "
                    "EARLY_FRAME limit" % (self.index, gap))
            if gap < EARLY_CYCLES:
                if self.beats_left() <= (EARLY_ROW_PAIRS + 1) * FRAME_SIZE:
                    raise AmbiguousStimulus(
                        "word %d: the lanes may have fewer than %d row pairs of the "
                        "sealed frame left" % (self.index, EARLY_ROW_PAIRS + 1))
                errors |= EARLY_FRAME
        return errors

    def raise_errors(self, errors, phase):
        self.result.errors |= errors
        self.result.events.append((self.index, errors))
        self.abort(cut=bool(errors & EARLY_FRAME), cause="error")
        if phase == 0 and not errors & GAP:
            self.start_frame()
            return True
        return False

    def pixel(self, idle, frame, line, phase, data):
        self.clock += idle + 1
        self.retire_drain()

        if self.state == "wait":
            if frame and phase == 0:
                errors = self.start_checks(phase)
                if errors:
                    if self.raise_errors(errors, phase):
                        self.accept(data)
                    return
                self.start_frame()
                self.accept(data)
            return

        if self.state == "between":
            if not frame:
                self.raise_errors(LINE_COUNT if line else LINE_COUNT | LONG_LINE, None)
                return
            errors = self.start_checks(phase)
            if phase != (self.phase + 1) % 4:
                errors |= PHASE_ORDER
            if errors:
                if self.raise_errors(errors, phase):
                    self.accept(data)
                return
            if phase == 0:
                self.start_frame()
            else:
                self.start_subframe(phase)
            self.accept(data)
            return

        # A start inside a line also comes after fewer than 64 lines.
        if frame:
            errors = LINE_COUNT
            if self.column < SIZE:
                errors |= SHORT_LINE
            if phase != (self.phase + 1) % 4:
                errors |= PHASE_ORDER
            if self.raise_errors(errors, phase):
                self.accept(data)
            return
        if line:
            if self.column < SIZE:
                self.raise_errors(SHORT_LINE, None)
                return
            self.column = 0
        elif self.column == SIZE:
            self.raise_errors(LONG_LINE, None)
            return
        self.accept(data)

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def command(self, code, argument):
        if code == IDLE:
            self.clock += (argument + 1) * IDLE_UNIT
            self.retire_drain()
            return

        if code == BIST:
            self.abort(cut=True, cause="bist")
            self.flush = None
        elif code == NEXT_CONFIG:
            if self.config_index + 1 >= len(self.configs):
                raise ValueError("word %d: no configuration left to load" % self.index)
            self.config_index += 1
        elif code == CORE_RESET:
            self.abort(cut=True, cause="reset")
            self.flush = None
            self.result.errors = 0
        elif code == ENABLE_DROP:
            self.abort(cut=False, cause="enable")
        else:
            raise ValueError("word %d: unknown command 0x%04x" % (self.index, code))
        self.last_unknown = self.index

    # ------------------------------------------------------------------------
    # Whole stimulus
    # ------------------------------------------------------------------------
    def run(self, stimulus):
        for word in stimulus:
            self.index += 1
            fields = decode_word(int(word))
            if fields[0] == "command":
                self.command(fields[1], fields[2])
            else:
                self.pixel(*fields[1:])

        if self.drain is not None:
            self.emit(self.drain)
            self.drain = None
        if self.frame is not None:
            self.result.unfinished += 1
        self.result.offset = self.offset.copy()
        return self.result


def run(gain, offset, configs, stimulus):
    return Model(gain, offset, configs).run(stimulus)

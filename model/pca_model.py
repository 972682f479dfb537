#!/usr/bin/env python3
"""Mousebird-PCA reference model."""

import argparse
import math
import os
import re
import sys

import coefficients

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(HERE, "..", "rtl", "pca_pkg.sv")


def package_ints(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


PKG = package_ints()
TAPS = PKG["TAPS"]
POINTS_MAX = PKG["POINTS_MAX"]
CLEAR_CYCLES = PKG["CLEAR_CYCLES"]

# stimulus operations
WORD = 0x01
IDLE = 0x02
DROP = 0x03
RATE = 0x04
RATE_NOW = 0x05
SETTLE = 0x06
CORE_RESET = 0x07
SYS_RESET = 0x08
BOTH_RESET = 0x09
READY = 0x0A
WAIT_WORDS = 0x0B
WAIT_READOUTS = 0x0C
WAIT_NS = 0x0D
MARK_START = 0x0E
MARK_END = 0x0F
END = 0x10

OP_NAMES = {
    WORD: "WORD", IDLE: "IDLE", DROP: "DROP", RATE: "RATE", RATE_NOW: "RATE_NOW",
    SETTLE: "SETTLE", CORE_RESET: "CORE_RESET", SYS_RESET: "SYS_RESET",
    BOTH_RESET: "BOTH_RESET", READY: "READY", WAIT_WORDS: "WAIT_WORDS",
    WAIT_READOUTS: "WAIT_READOUTS", WAIT_NS: "WAIT_NS", MARK_START: "MARK_START",
    MARK_END: "MARK_END", END: "END",
}

# configuration map
FRAME_POINTS = 0x01
RUN_FRAMES = 0x02
STEP = 0x03
DRIFT_SHIFT = 0x04
DRIFT_GAIN = 0x05
DRIFT_START = 0x06
RUN_CONTROL = 0x07

RESET_VALUES = {
    FRAME_POINTS: 2047,
    RUN_FRAMES: 0,
    STEP: 0x10000,
    DRIFT_SHIFT: 4,
    DRIFT_GAIN: 0,
    DRIFT_START: 0,
}

FIELD_MASKS = {
    FRAME_POINTS: 0x7FF,
    RUN_FRAMES: 0xFFF,
    STEP: 0xFFFFF,
    DRIFT_SHIFT: 0xF,
    DRIFT_GAIN: 0xFFFF,
    DRIFT_START: 0xFFFF,
}

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

ONE = 0x10000
STEP_MAX = 0xFFFFF

# clk_core periods in ns by rate_sel
PERIODS = (11.111, 16.667)
SYS_PERIOD = 20.0

# Clear windows in clk_core cycles after the serving event, see window checks below
CLEAR_AFTER = 576
CLEAR_BEFORE_FRAME = 472
CLEAR_BEFORE_READOUT = 448

# minimum distances that keep a reset clear of in-flight events
RUN_END_GUARD = 40
READOUT_END_GUARD_NS = 500.0


class CaseError(Exception):
    """The case leaves the result undefined or would hang the testbench."""


# arithmetic helpers
def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_shift(value, k):
    return (value + (1 << (k - 1))) >> k


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# sample path units
def mixer(a_i, a_q, b_i, b_q):
    m_i = sat(round_shift(a_i * b_i + a_q * b_q, 8), 16)
    m_q = sat(round_shift(a_q * b_i - a_i * b_q, 8), 16)
    return m_i, m_q


def cordic(x, y):
    z = 0
    if x < 0:
        z = 0x8000
        x, y = -x, -y
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        if not (fits(x, 20) and fits(y, 20)):
            raise AssertionError(f"CORDIC overflow at iteration {i}: {x}, {y}")
        z &= 0xFFFF
    return z


def rotator(s_i, s_q, a_i, a_q):
    r_i = sat(round_shift(s_i * a_i + s_q * a_q, 10), 18)
    r_q = sat(round_shift(s_q * a_i - s_i * a_q, 10), 18)
    return r_i, r_q


def drift_update(d, dtheta, k):
    error = (dtheta << 12) - d
    if not fits(error, 29):
        raise AssertionError(f"drift error out of range: {error}")
    d = d + (round_shift(error, k) if k else error)
    if not fits(d, 28):
        raise AssertionError(f"drift estimate out of range: {d}")
    return d


def step_from_drift(d, gain, nominal):
    raw = nominal + round_shift(d * gain, 20)
    step = min(max(raw, ONE), STEP_MAX)
    return step, step != raw


def decode_sample(word):
    return {
        "sig_i": signed(word, 16),
        "sig_q": signed(word >> 16, 16),
        "a_i": signed(word >> 32, 12),
        "a_q": signed(word >> 44, 12),
        "b_i": signed(word >> 56, 12),
        "b_q": signed(word >> 68, 12),
        "frame": (word >> 80) & 1,
    }


def header_word(points, frames, short, short_length, dropped, clamped):
    return (points
            | frames << 12
            | min(short, 127) << 25
            | short_length << 32
            | min(dropped, 255) << 44
            | min(clamped, 4095) << 52)


def decode_header(word):
    return {
        "points": word & 0xFFF,
        "frames": (word >> 12) & 0x1FFF,
        "short": (word >> 25) & 0x7F,
        "short_length": (word >> 32) & 0xFFF,
        "dropped": (word >> 44) & 0xFF,
        "clamped": (word >> 52) & 0xFFF,
    }


class Engine:
    """Transactional model of the block as the testbench drives it."""

    def __init__(self, taps=TAPS, verbose=False):
        self.taps = taps
        self.coef_i, self.coef_q = coefficients.table(taps)
        self.verbose = verbose
        self.expected = []
        self.readouts = []
        self.sums_i = [0] * POINTS_MAX
        self.sums_q = [0] * POINTS_MAX

        # host side of the readout port
        self.mode = None
        self.capped = False
        self.taken = 0
        self.readouts_ended = 0
        self.last_readout_end_ns = None

        # time in clk_core cycles and ns, both lower bounds
        self.now = 0
        self.now_ns = 0.0
        self.epoch = 0

        self.rate_sel = 0
        self.rate = 0
        self.pending = False
        self.reversal = False
        self.fresh = False
        self.core_reset_state()

    # reset state of everything on clk_core
    def core_reset_state(self):
        self.shadow = dict(RESET_VALUES)
        self.start_written = False
        self.request_written = False
        self.tracker_active = {key: RESET_VALUES[key] for key in (STEP, DRIFT_SHIFT, DRIFT_GAIN, DRIFT_START)}
        self.tracker_states = [(True, 0, 0)]
        self.position = 0
        self.index = POINTS_MAX
        self.line = [(0, 0)] * self.taps
        self.frame_points = RESET_VALUES[FRAME_POINTS]
        self.run_frames = RESET_VALUES[RUN_FRAMES]
        self.running = False
        self.clear = None
        self.waiting = False
        self.readout = None
        self.last_run_end = None
        self.frame = 0
        self.frame_written = 0
        self.short = 0
        self.short_length = 0
        self.dropped = 0
        self.clamped = 0

    def log(self, text):
        if self.verbose:
            print(f"  [{self.now}] {text}")

    def uncertain(self):
        self.epoch += 1

    def advance(self, cycles):
        self.now += cycles
        self.now_ns += cycles * PERIODS[self.rate]

    # host state
    def host_free(self):
        return self.mode in (0, 2, 3) and not self.capped

    def taken_range(self):
        if self.taken is None:
            return None
        if self.host_free():
            return self.taken, len(self.expected)
        return self.taken, self.taken

    def readout_in_progress(self, what):
        """True or False for the current readout, or CaseError when it depends on the host's pace."""
        if self.readout is None:
            return False
        span = self.taken_range()
        if span is None:
            raise CaseError(f"{what}: words taken by the host are unknown")
        low, high = span
        if high < self.readout["end"]:
            return True

        # A readout cannot end faster than one word per clk_sys cycle
        cycle, epoch = self.readout["started"]
        words = len(self.readout["words"])
        if epoch == self.epoch and (self.now - cycle) * PERIODS[self.rate] < words * SYS_PERIOD:
            return True
        raise CaseError(f"{what}: the readout may or may not have ended (host not held)")

    def exact_taken(self, what):
        span = self.taken_range()
        if span is None or span[0] != span[1]:
            raise CaseError(f"{what}: words taken by the host are not known exactly")
        return span[0]

    # rate switches
    def restart_tracker(self, states):
        start = signed(self.tracker_active[DRIFT_START], 16) << 12
        return [(True, previous, start) for (_first, previous, _d) in states]

    def complete_switch(self):
        if self.reversal:
            restarted = self.restart_tracker(self.tracker_states)
            self.tracker_states = list(dict.fromkeys(self.tracker_states + restarted))
            self.reversal = False
            self.uncertain()
            self.log("reversed switch settled, tracker forked")
        if self.pending:
            self.rate = self.rate_sel
            self.pending = False
            self.tracker_states = self.restart_tracker(self.tracker_states)
            self.uncertain()
            self.log(f"switch to rate {self.rate}, tracker restarted")

    # configuration words
    def config(self, word):
        address = (word >> 64) & 0xFF
        data = word & 0xFFFFF
        if address in FIELD_MASKS:
            self.shadow[address] = data & FIELD_MASKS[address]
            if address == DRIFT_START:
                self.start_written = True
        elif address == RUN_CONTROL and data & 1:
            self.request_written = True

    # sample words
    def sample(self, word):
        fields = decode_sample(word)
        frame = fields["frame"]

        # phase path
        m_i, m_q = mixer(fields["a_i"], fields["a_q"], fields["b_i"], fields["b_q"])
        theta = cordic(m_i, m_q)
        reload = False
        if frame:
            for key in (STEP, DRIFT_SHIFT, DRIFT_GAIN):
                self.tracker_active[key] = self.shadow[key]
            if self.start_written:
                self.tracker_active[DRIFT_START] = self.shadow[DRIFT_START]
                self.start_written = False
                reload = True
        step, clamped = self.track(theta, reload)

        # signal path
        r = rotator(fields["sig_i"], fields["sig_q"], fields["a_i"], fields["a_q"])
        point = self.resample(r, step, frame)

        self.average(frame, clamped, point)

    def track(self, theta, reload):
        active = self.tracker_active
        k = min(active[DRIFT_SHIFT], 12)
        gain = signed(active[DRIFT_GAIN], 16)
        start = signed(active[DRIFT_START], 16) << 12
        results = []
        states = []
        for first, previous, d in self.tracker_states:
            if reload:
                d = start
            dtheta = 0 if first else signed(theta - previous, 16)
            d = drift_update(d, dtheta, k)
            results.append(step_from_drift(d, gain, active[STEP]))
            states.append((False, theta, d))
        if len(set(results)) != 1:
            raise CaseError("the step depends on whether the reversed switch took place")
        self.tracker_states = list(dict.fromkeys(states))
        return results[0]

    def resample(self, r, step, frame):
        self.line = [r] + self.line[:-1]
        if frame:
            self.position = 0
            self.index = 0
        if self.position >= ONE:
            self.position -= ONE
            return None
        phase = self.position >> 11
        index = self.index
        self.index = min(index + 1, POINTS_MAX)
        self.position += step - ONE
        acc_i = 0
        acc_q = 0
        for j, (x_i, x_q) in enumerate(self.line):
            c_i = self.coef_i[phase][j]
            c_q = self.coef_q[phase][j]
            acc_i += c_i * x_i - c_q * x_q
            acc_q += c_i * x_q + c_q * x_i
        return index, sat(round_shift(acc_i, 10), 20), sat(round_shift(acc_q, 10), 20)

    # averager and run control
    def clear_done(self):
        if self.clear is None:
            return False
        low, high, epoch = self.clear
        if self.now > high:
            return True
        if epoch == self.epoch and self.now < low:
            return False
        raise CaseError(f"frame start at cycle {self.now} lies in the ambiguity window of a clear")

    def serve(self, low, high):
        self.sums_i = [0] * POINTS_MAX
        self.sums_q = [0] * POINTS_MAX
        self.clear = (low, high, self.epoch)
        self.log("clear started")

    def average(self, frame, clamped, point):
        if frame:
            self.frame_start()
        if not self.running:
            return
        self.clamped += clamped
        if point is None:
            return
        index, y_i, y_q = point
        if index > self.frame_points:
            return
        self.sums_i[index] += y_i
        self.sums_q[index] += y_q
        if not (fits(self.sums_i[index], 32) and fits(self.sums_q[index], 32)):
            raise AssertionError(f"sum of point {index} exceeds 32 bits")
        self.frame_written += 1
        if index == self.frame_points and self.frame >= self.run_frames + 1:
            self.end_run()

    def frame_start(self):
        if self.waiting:
            self.readout_in_progress("frame start with a waiting run request")
        cleared = self.clear_done()

        # judge the frame that ended with the settings it ran with
        if self.running:
            if self.frame_written < self.frame_points + 1:
                self.short += 1
                self.short_length = self.frame_written
            if self.frame >= self.run_frames + 1:
                self.end_run()
            else:
                self.frame += 1
                self.frame_written = 0

        self.frame_points = self.shadow[FRAME_POINTS]
        self.run_frames = self.shadow[RUN_FRAMES]

        if cleared and not self.running:
            self.clear = None
            self.running = True
            self.frame = 1
            self.frame_written = 0
            self.short = self.short_length = self.dropped = self.clamped = 0
            self.log("run begins")

        # take the request after a run begins, so one on its first frame start waits for that run
        if self.request_written:
            self.request_written = False
            if self.clear is not None:
                self.log("request merged with the clear in service")
            elif self.running or self.readout_in_progress("run request"):
                self.waiting = True
                self.log("request waits")
            else:
                self.serve(self.now + CLEAR_BEFORE_FRAME, self.now + CLEAR_AFTER)

    def end_run(self):
        self.running = False
        points = self.frame_points + 1
        words = [(0, header_word(points, self.run_frames + 1, self.short, self.short_length,
                                 self.dropped, self.clamped))]
        for index in range(points):
            data = (self.sums_i[index] & 0xFFFFFFFF) | (self.sums_q[index] & 0xFFFFFFFF) << 32
            words.append((int(index == points - 1), data))
        self.readout = {"words": words, "end": len(self.expected) + len(words),
                        "started": (self.now, self.epoch)}
        self.expected.extend(words)
        self.readouts.append(decode_header(words[0][1]))
        self.last_run_end = (self.now, self.epoch)
        self.log(f"run ends, readout of {len(words)} words")

    def readout_done(self, exact):
        self.readouts_ended += 1
        self.readout = None
        self.last_readout_end_ns = self.now_ns
        self.log("readout ended")
        if self.waiting:
            self.waiting = False
            low = self.now + CLEAR_BEFORE_READOUT if exact else -math.inf
            self.serve(low, self.now + CLEAR_AFTER)

    def guard_run_end(self, what):
        if self.last_run_end is None:
            return
        cycle, epoch = self.last_run_end
        if epoch == self.epoch and self.now - cycle < RUN_END_GUARD:
            raise CaseError(f"{what} within {RUN_END_GUARD} cycles of a run end")

    def abandon_readout(self, what):
        if self.readout is not None:
            taken = self.exact_taken(what)
            del self.expected[taken:]
            self.readout = None
            self.log(f"readout abandoned after {taken} words")

    # testbench items
    def step(self, op, arg, data):
        # READY right before WAIT_WORDS lets no word pass in between
        fresh = self.fresh
        self.fresh = False

        if op == WORD:
            self.complete_switch()
            if (data >> 81) & 1:
                self.config(data)
            else:
                self.sample(data)
            self.advance(1)
        elif op == IDLE:
            self.advance(arg)
        elif op == DROP:
            if not self.pending:
                raise CaseError("DROP while core_ready is high would hang the testbench")
            if self.running:
                self.dropped += 1
            self.uncertain()
            self.advance(1)
        elif op == RATE:
            self.complete_switch()
            self.rate_sel = arg & 1
            if self.rate_sel != self.rate:
                self.pending = True
            self.uncertain()
        elif op == RATE_NOW:
            if self.pending and (arg & 1) == self.rate:
                self.pending = False
                self.reversal = True
            elif not self.pending and not self.reversal:
                if (arg & 1) != self.rate:
                    self.pending = True
            self.rate_sel = arg & 1
            self.uncertain()
        elif op == SETTLE:
            self.complete_switch()
            self.uncertain()
        elif op in (CORE_RESET, BOTH_RESET):
            self.guard_run_end("core reset")
            if op == BOTH_RESET:
                self.guard_readout_end()
            self.abandon_readout("core reset")
            self.core_reset_state()
            self.rate = self.rate_sel
            self.pending = False
            self.reversal = False
            self.now_ns += arg
            self.uncertain()
        elif op == SYS_RESET:
            self.guard_run_end("sys reset")
            self.guard_readout_end()
            if self.readout is not None:
                taken = self.exact_taken("sys reset")
                del self.expected[taken:]
                words = self.readout["words"]
                self.readout["end"] = len(self.expected) + len(words)
                self.expected.extend(words)
                self.log(f"readout restarted after {taken} words")
            self.now_ns += arg
            self.advance(max(0, int(arg / PERIODS[self.rate]) - 1))
            self.uncertain()
        elif op == READY:
            if arg not in (0, 1, 2, 3):
                raise CaseError(f"READY mode {arg}")
            if arg == 1 and self.host_free():
                low, high = self.taken_range()
                self.taken = low if low == high else None
            self.fresh = not self.host_free() and self.taken is not None
            self.mode = arg
            self.capped = False
        elif op == WAIT_WORDS:
            if self.mode not in (0, 2, 3):
                raise CaseError("WAIT_WORDS with rd_ready held low would hang")
            span = self.taken_range()
            if fresh:
                span = (self.taken, self.taken)
            if span is None or not span[1] <= arg <= len(self.expected):
                raise CaseError(f"WAIT_WORDS {arg} with {span} taken of {len(self.expected)}")
            exact = span[0] == span[1]
            self.taken = arg
            self.capped = True
            if self.readout is not None and arg >= self.readout["end"]:
                self.readout_done(exact)
            self.uncertain()
        elif op == WAIT_READOUTS:
            if arg > self.readouts_ended:
                if arg != self.readouts_ended + 1 or self.readout is None:
                    raise CaseError(f"WAIT_READOUTS {arg} would hang")
                if not self.host_free():
                    raise CaseError("WAIT_READOUTS with rd_ready held low would hang")
                self.taken = self.readout["end"]
                self.readout_done(False)
            self.uncertain()
        elif op == WAIT_NS:
            self.now_ns += arg
            self.now += max(0, int(arg / PERIODS[self.rate]) - 1)
            self.uncertain()
        elif op in (MARK_START, MARK_END):
            pass
        elif op == END:
            if self.mode is not None and not self.host_free():
                raise CaseError("END while rd_ready is held low")
            self.taken = len(self.expected)
        else:
            raise CaseError(f"unknown operation {op:#x}")

    def guard_readout_end(self):
        end = self.last_readout_end_ns
        if end is not None and self.now_ns - end < READOUT_END_GUARD_NS:
            raise CaseError("sys reset too close to the end of a readout")

    def run(self, items):
        for position, (op, arg, data) in enumerate(items):
            try:
                self.step(op, arg, data)
            except CaseError as error:
                raise CaseError(f"item {position} ({OP_NAMES.get(op, op)}): {error}") from None
            if op == END:
                if position != len(items) - 1:
                    raise CaseError("items after END")
                return self.expected
        raise CaseError("the case does not end with END")


def expected_words(items, taps=TAPS, verbose=False):
    engine = Engine(taps, verbose)
    return engine.run(items), engine


# case files
def stim_line(op, arg, data):
    return f"{op << 120 | (arg & 0xFFFFFFFF) << 88 | data:032x}"


def parse_stim(path):
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            op = value >> 120
            if op == 0:
                return items
            items.append((op, (value >> 88) & 0xFFFFFFFF, value & ((1 << 82) - 1)))
    raise ValueError(f"{path}: no end line")


def expect_line(last, data):
    return f"{last << 64 | data:017x}"


def parse_expect(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.lower() == "f" * 17:
                return words
            value = int(line, 16)
            words.append((value >> 64, value & ((1 << 64) - 1)))
    raise ValueError(f"{path}: no end line")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a stimulus file.")
    parser.add_argument("stim")
    parser.add_argument("--expect", help="compare with this expected-words file")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    words, engine = expected_words(parse_stim(args.stim), verbose=args.verbose)
    for number, header in enumerate(engine.readouts, 1):
        print(f"readout {number}: {header}")
    print(f"{len(words)} expected words")
    if args.expect:
        reference = parse_expect(args.expect)
        if reference != words:
            mismatch = next((i for i, pair in enumerate(zip(reference, words)) if pair[0] != pair[1]),
                            min(len(reference), len(words)))
            sys.exit(f"FAIL: {args.expect} differs from the model at word {mismatch}")
        print(f"PASS: {args.expect} matches the model")


if __name__ == "__main__":
    main()

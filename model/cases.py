#!/usr/bin/env python3
"""Testbench case generator."""

import math
import os
import random

import pca_model as pm

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_DIR = os.environ.get("CASE_DIR", os.path.join(HERE, "..", "tests", "cases"))

TURN = 65536


class Source:
    """Beat notes and signal of a dual-comb receiver, sampled once per clock."""

    def __init__(self, rng, signal=15000, tone=0.031, chirp=0.0, beat=1500, offset=300.0,
                 beat_tone=0.0113, full_scale=0.0):
        self.rng = rng
        self.signal = signal
        self.tone = tone
        self.chirp = chirp
        self.beat = beat
        self.offset = offset
        self.beat_tone = beat_tone
        self.full_scale = full_scale
        self.time = 0
        self.comb_phase = rng.random()
        self.start = rng.random()

    def next(self):
        t = self.time
        self.time += 1
        beat2 = 2 * math.pi * (self.beat_tone * t + self.start)
        beat1 = beat2 + 2 * math.pi * (self.offset / TURN * t + self.comb_phase)
        carrier = 2 * math.pi * (self.tone * t + 0.5 * self.chirp * t * t) + beat1
        fields = {
            "sig_i": round(self.signal * math.cos(carrier)),
            "sig_q": round(self.signal * math.sin(carrier)),
            "a_i": round(self.beat * math.cos(beat1)),
            "a_q": round(self.beat * math.sin(beat1)),
            "b_i": round(self.beat * math.cos(beat2)),
            "b_q": round(self.beat * math.sin(beat2)),
        }

        # drive a few samples to full scale to reach the saturation stages
        if self.full_scale and self.rng.random() < self.full_scale:
            fields.update(sig_i=-32768, sig_q=-32768, a_i=-2048, a_q=-2048, b_i=-2048, b_q=-2048)
        return fields

    def skip(self, cycles):
        self.time += cycles


def sample_word(fields, frame=0):
    return (fields["sig_i"] & 0xFFFF
            | (fields["sig_q"] & 0xFFFF) << 16
            | (fields["a_i"] & 0xFFF) << 32
            | (fields["a_q"] & 0xFFF) << 44
            | (fields["b_i"] & 0xFFF) << 56
            | (fields["b_q"] & 0xFFF) << 68
            | frame << 80)


def config_word(address, data, frame_bit=0):
    return 1 << 81 | frame_bit << 80 | address << 64 | (data & 0xFFFFF)


class Case:
    def __init__(self, name, seed, summary, readouts):
        self.name = name
        self.readouts = readouts
        self.summary = summary
        self.rng = random.Random(seed)
        self.items = []
        self.source = None

    def op(self, op, arg=0, data=0):
        self.items.append((op, arg, data))

    def config(self, frame_bit=0, **fields):
        for name, value in fields.items():
            address = getattr(pm, name.upper())
            self.op(pm.WORD, 0, config_word(address, value, frame_bit))

    def request(self):
        self.config(run_control=1)

    def samples(self, count, frame=False):
        for number in range(count):
            fields = self.source.next()
            self.op(pm.WORD, 0, sample_word(fields, int(frame and number == 0)))

    def frame(self, length):
        self.samples(length, frame=True)

    def idle(self, cycles):
        self.source.skip(cycles)
        self.op(pm.IDLE, cycles)

    def start_run(self, request_frame=3, clear_idle=600):
        """Send the run request, then wait out the clear before the first frame of the run."""
        self.request()
        self.frame(request_frame)
        if clear_idle:
            self.idle(clear_idle)

    def end(self):
        self.op(pm.END)


# case definitions
def case_workload():
    case = Case("workload", 101, "Sustained full stream at clk_hi with runs of two frames of 2,048 points",
                readouts=2)
    case.source = Source(case.rng, signal=18000, tone=0.0437, chirp=2e-6, offset=900.0, full_scale=0.0005)
    case.op(pm.READY, 0)
    case.config(frame_points=2047, run_frames=1, step=0x10000, drift_shift=6, drift_gain=0, drift_start=900)
    case.request()

    # run 1: step exactly 1.0 while the tracker follows the drift
    case.op(pm.MARK_START)
    case.frame(600)
    case.frame(2048)
    case.frame(2048)
    case.op(pm.MARK_END)
    case.op(pm.WAIT_READOUTS, 1)
    case.idle(100)

    # run 2: negative drift times gain clamps every step to 1.0
    case.config(drift_gain=-0x200, drift_shift=8)
    case.request()
    case.frame(600)
    case.frame(2048)
    case.frame(2048)
    case.idle(64)
    case.end()
    return case, ("The stream is full from MARK_START to MARK_END (one word every clk_core cycle), "
                  "so the figure must be 1000. Run 2 clamps every step, so its clamp count "
                  "saturates at 4,095.")


def case_config():
    case = Case("config", 202, "Configuration at frame boundaries, frames shorter than the pipeline",
                readouts=4)
    case.source = Source(case.rng, signal=20000, tone=0.071, offset=1500.0, full_scale=0.01)
    case.op(pm.READY, 0)

    # run 1: a change at every frame start, frames of 3 samples
    case.config(frame_points=2, run_frames=9, step=0x10000, drift_shift=4, drift_gain=0x0400, drift_start=1400)
    case.start_run()
    changes = [
        {},
        {"step": 0x18000},
        {"drift_gain": -0x0300},
        {"drift_shift": 0},
        {"frame_points": 1, "drift_shift": 15},
        {"frame_points": 0, "step": 0x0C000},
        {"frame_points": 2, "drift_start": -2000, "drift_gain": 0x0700},
        {"run_frames": 7, "step": 0x1F000},
        {"step": 0x10000, "drift_shift": 13},
    ]
    for change in changes:
        case.config(**change)
        case.frame(3)
    case.idle(40)

    # writes that must have no effect
    case.op(pm.WORD, 0, config_word(0x00, 0xFFFFF))
    case.op(pm.WORD, 0, config_word(0x08, 0x00001))
    case.op(pm.WORD, 0, config_word(pm.RUN_CONTROL, 0xFFFFE))
    case.op(pm.WORD, 0, config_word(pm.STEP, 0x10000, frame_bit=1))
    case.samples(5)
    case.op(pm.WAIT_READOUTS, 1)
    case.idle(50)

    # run 2: frames of 1 point, one sample each
    case.config(frame_points=0, run_frames=5, step=0x10000)
    case.start_run()
    for number in range(6):
        if number == 2:
            case.config(step=0x30000)
        case.frame(1)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 2)
    case.idle(50)

    # run 3: frames of 2 points with a short one and a short last frame
    case.config(frame_points=1, run_frames=3, step=0x10000, drift_gain=0)
    case.start_run()
    for step, length in ((0x10000, 2), (0x20000, 2), (0x1C000, 2), (0x28000, 2)):
        case.config(step=step)
        case.frame(length)
    case.frame(3)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 3)
    case.idle(50)

    # run 4: a request during the clear is merged, run length cut short mid-run
    case.config(frame_points=2, run_frames=9, step=0x10000, drift_gain=0x0200, drift_shift=2)
    case.request()
    case.frame(3)
    case.idle(200)
    case.request()
    case.frame(3)
    case.idle(600)
    case.frame(3)
    case.frame(3)
    case.config(run_frames=1)
    case.frame(3)
    case.frame(3)
    case.idle(40)
    case.end()
    return case, ("Run 1 changes STEP, DRIFT_GAIN, DRIFT_SHIFT, DRIFT_START, FRAME_POINTS and "
                  "RUN_FRAMES at consecutive frame starts of 3-sample frames, far shorter than the "
                  "pipeline. It also writes an unmapped address, RUN_CONTROL with bit 0 low and a "
                  "configuration word with bit 80 set, none of which may act. Run 2 uses frames of "
                  "1 point, run 3 frames of 2 points with short frames and a short last frame that "
                  "ends the run at the next frame start, and run 4 frames of 3 points with a second "
                  "request merged into the clear and RUN_FRAMES lowered below the current frame.")


def case_clamp():
    case = Case("clamp", 303, "Steps clamped at both ends and drift settling at k = 8 and k = 12",
                readouts=4)
    case.source = Source(case.rng, signal=12000, tone=0.023, offset=1000.0)
    case.op(pm.READY, 0)

    # run 1: k = 8 settles from d = 0 on an increment near 1,000
    case.config(frame_points=63, run_frames=3, step=0x10000, drift_shift=8, drift_gain=0x0020, drift_start=0)
    case.start_run()
    for _ in range(2):
        case.frame(700)

    # k = 10 for the last two frames, settling again from d = 0
    case.config(drift_shift=10, drift_start=0)
    for _ in range(2):
        case.frame(700)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 1)
    case.idle(50)

    # run 2: nominal 1.0 with negative drift times gain, first frame past 2,048 points
    case.config(run_frames=1, drift_gain=-0x0100)
    case.start_run()
    case.frame(2100)
    case.frame(100)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 2)
    case.idle(50)

    # run 3: largest step with positive drift
    case.config(run_frames=0, step=0xFFFFF, drift_gain=0x0100)
    case.start_run()
    case.frame(1040)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 3)
    case.idle(50)

    # run 4: k = 12, written as 15, settles from one unit below the increment
    case.config(run_frames=3, step=0x10000, drift_shift=15, drift_gain=0x0400, drift_start=999)
    case.start_run()
    for _ in range(4):
        case.frame(600)
    case.idle(40)
    case.end()
    return case, ("The beat notes have a constant frequency offset of 1,000 phase units per "
                  "sample. Run 1 lets the drift estimate settle at k = 8 from zero and again at "
                  "k = 10 for its last two frames, run 2 clamps "
                  "every step at one input interval (its first frame of 2,100 samples runs the "
                  "point index into saturation at 2,048), run 3 clamps every step at 0xFFFFF and run 4 "
                  "lets the estimate settle at k = 12 (written as 15) from one unit below the "
                  "increment, where a "
                  "truncating shift would stay stuck.")


def case_shortframe():
    case = Case("shortframe", 404, "Short first frame right after another run",
                readouts=3)
    case.source = Source(case.rng, signal=16000, tone=0.013, offset=-250.0)
    case.op(pm.READY, 0)

    # run 1: full frames fill every point, run 2 requested during it
    case.config(frame_points=63, run_frames=1, step=0x10000, drift_shift=5, drift_gain=0x0010)
    case.start_run()
    case.frame(70)
    case.request()
    case.frame(70)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 1)

    # run 2: short first frame, short last frame ending at the next frame start
    case.config(run_frames=2)
    case.idle(600)
    case.frame(40)
    case.frame(70)
    case.frame(30)
    case.frame(10)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 2)
    case.idle(50)

    # run 3: a tracked step near 1.25 gives 64 and 63 points in turn
    case.config(run_frames=3, step=0x14000, drift_gain=-0x0008, drift_shift=3)
    case.start_run()
    for length in (78, 80, 78, 80):
        case.frame(length)
    case.frame(5)
    case.idle(40)
    case.end()
    return case, ("Run 2 is requested during run 1, so its clear waits until readout 1 has "
                  "ended. It has the same points per frame as run 1, and its first frame "
                  "writes only 40 of 64 points, so points 40 to 63 must hold the later frames "
                  "alone. Its last frame is short too and ends the run at the next frame start. "
                  "Run 3 tracks a step near 1.25 with frames of 78 and 80 samples, which give "
                  "63 and 64 points.")


def case_switch():
    case = Case("switch", 505, "Rate switches in the middle of a run",
                readouts=2)
    case.source = Source(case.rng, signal=14000, tone=0.041, offset=300.0, full_scale=0.005)
    case.op(pm.READY, 0)
    case.config(frame_points=63, run_frames=3, step=0x10000, drift_shift=4, drift_gain=0x0080, drift_start=300)
    case.start_run()
    case.frame(100)

    # switch to clk_lo mid-frame with dropped words
    case.frame(30)
    case.op(pm.RATE, 1)
    for _ in range(3):
        case.op(pm.DROP, 0, sample_word(case.source.next()))
    case.samples(70)

    # switch back to clk_hi
    case.frame(40)
    case.op(pm.RATE, 0)
    for _ in range(2):
        case.op(pm.DROP, 0, sample_word(case.source.next()))
    case.samples(60)

    # reverse rate_sel during a switch with the gain at zero, so that either outcome gives one result
    case.config(drift_gain=0)
    case.frame(30)
    case.op(pm.RATE, 1)
    case.op(pm.WAIT_NS, 760)
    case.op(pm.RATE_NOW, 0)
    case.samples(70)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 1)

    # a word dropped outside a run is not counted
    case.op(pm.RATE, 1)
    case.op(pm.DROP, 0, sample_word(case.source.next()))
    case.op(pm.SETTLE)
    case.idle(20)

    # run 2 starts on clk_lo and returns to clk_hi
    case.config(run_frames=1, drift_gain=0x0100, drift_start=-100)
    case.start_run()
    case.frame(100)
    case.frame(50)
    case.op(pm.RATE, 0)
    case.op(pm.DROP, 0, sample_word(case.source.next()))
    case.samples(50)
    case.idle(40)
    case.end()
    return case, ("Run 1 switches from clk_hi to clk_lo in frame 2 and back in frame 3, with "
                  "words offered while core_ready is low (5 in all, counted in the header). In "
                  "frame 4 rate_sel is reversed about 760 ns after the request. Whether the switch "
                  "had committed or not, the drift gain is 0 then, so the result is the same. A "
                  "word dropped between the runs is not counted. Run 2 starts on clk_lo and "
                  "switches back mid-run with one dropped word.")


def case_corereset():
    case = Case("corereset", 606, "Core reset in mid-traffic and mid-readout",
                readouts=2)
    case.source = Source(case.rng, signal=17000, tone=0.029, offset=-600.0, full_scale=0.005)
    case.op(pm.READY, 0)

    # core reset in the middle of a run
    case.config(frame_points=31, run_frames=3, step=0x14000, drift_shift=6, drift_gain=0x0100, drift_start=-600)
    case.start_run()
    case.frame(60)
    case.frame(60)
    case.frame(30)
    case.op(pm.CORE_RESET, 400)

    # run 2 from reset values but the frame size, readout held
    case.config(frame_points=15)
    case.config(run_frames=1)
    case.op(pm.READY, 1)
    case.start_run()
    case.frame(20)
    case.frame(20)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, 6)
    case.idle(20)
    case.op(pm.CORE_RESET, 400)

    # full run after the reset
    case.config(frame_points=7)
    case.op(pm.READY, 0)
    case.start_run()
    case.frame(12)
    case.idle(40)
    case.end()
    return case, ("A core reset of 400 ns cuts run 1 in frame 3. The first word after "
                  "core_ready rises sets the points per frame of run 2, which otherwise runs "
                  "on reset values. The host takes 6 words of its readout and a second core "
                  "reset abandons the rest. Run 3 is then read out in full.")


def case_sysreset():
    case = Case("sysreset", 707, "clk_sys reset alone during readouts",
                readouts=3)
    case.source = Source(case.rng, signal=19000, tone=0.017, offset=450.0)
    case.op(pm.READY, 1)
    case.config(frame_points=31, run_frames=1, drift_gain=0x0040)

    # reset in the first readout after 10 words
    case.start_run()
    case.frame(40)
    case.frame(40)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, 10)
    case.op(pm.SYS_RESET, 400)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_READOUTS, 1)
    case.op(pm.WAIT_NS, 1000)

    # reset in the second readout, an odd number of readouts having ended
    case.op(pm.READY, 1)
    case.config(drift_gain=-0x0040)
    case.start_run()
    case.frame(40)
    case.frame(40)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, 10 + 33 + 20)
    case.op(pm.SYS_RESET, 400)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_READOUTS, 2)
    case.op(pm.WAIT_NS, 1000)

    # reset in mid-traffic, then with the last 8 words waiting in the FIFO
    case.op(pm.READY, 1)
    case.start_run()
    case.frame(40)
    case.samples(10)
    case.idle(30)
    case.op(pm.SYS_RESET, 400)
    case.frame(40)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, 10 + 33 + 20 + 33 + 33 - 8)
    case.op(pm.WAIT_NS, 2000)
    case.op(pm.SYS_RESET, 400)
    case.op(pm.READY, 2)
    case.op(pm.WAIT_READOUTS, 3)
    case.op(pm.END)
    return case, ("Readout 1 is cut by a clk_sys reset of 400 ns after 10 words and restarts "
                  "from its header. Readout 2 is cut after 20 words while one readout has ended "
                  "since power-up. Run 3 sees a clk_sys reset in mid-traffic, which must not "
                  "disturb it, and its readout is cut with the host holding rd_ready low and the "
                  "last 8 words waiting in the FIFO.")


def case_bothreset():
    case = Case("bothreset", 808, "Both resets together",
                readouts=2)
    case.source = Source(case.rng, signal=15000, tone=0.037, offset=700.0)
    case.op(pm.READY, 0)

    # both resets in the middle of a run
    case.config(frame_points=15, run_frames=3, step=0x12000, drift_gain=0x0100)
    case.start_run()
    case.frame(30)
    case.frame(30)
    case.frame(10)
    case.op(pm.BOTH_RESET, 400)

    # both resets in the middle of a held readout
    case.config(frame_points=15)
    case.config(run_frames=1)
    case.op(pm.READY, 1)
    case.start_run()
    case.frame(20)
    case.frame(20)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, 5)
    case.op(pm.WAIT_NS, 1000)
    case.op(pm.BOTH_RESET, 400)

    # full run after the resets
    case.config(frame_points=11, run_frames=1)
    case.op(pm.READY, 0)
    case.start_run()
    case.frame(16)
    case.frame(16)
    case.idle(40)
    case.end()
    return case, ("Both resets of 400 ns together cut run 1, then cut the readout of run 2 "
                  "after 5 words. The first word after core_ready rises is a configuration "
                  "word. Run 3 is read out in full.")


def begin_requests(case, ended):
    case.op(pm.READY, 0)
    case.config(frame_points=9, run_frames=1, step=0x10000, drift_gain=0)
    case.request()
    case.frame(1)
    case.samples(700)

    # the first run begins on the frame start that carries the next request
    case.request()
    case.frame(10)
    case.frame(10)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, ended + 1)
    case.samples(700)

    # the second run, of two frames, carries the third request, and a later one merges with it
    case.config(run_frames=2)
    case.request()
    case.frame(10)
    case.request()
    case.frame(10)
    case.op(pm.READY, 1)
    case.frame(10)
    case.idle(40)

    # hold the second readout while two frames pass, then let the waiting request clear
    case.frame(10)
    case.frame(10)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_READOUTS, ended + 2)
    case.samples(700)
    for _ in range(3):
        case.frame(10)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, ended + 3)

    # no run may follow the merged request
    case.idle(600)
    case.frame(10)
    case.frame(10)
    case.idle(40)


def case_backpressure():
    case = Case("backpressure", 909, "Random rd_ready, run starts held behind a readout and behind a run",
                readouts=5)
    case.source = Source(case.rng, signal=20000, tone=0.057, chirp=1e-5, offset=-350.0, full_scale=0.003)
    case.op(pm.READY, 1)
    case.config(frame_points=255, run_frames=1, drift_gain=0x0080)
    case.start_run()
    case.frame(300)
    case.frame(300)
    case.idle(40)

    # hold the readout after 100 words and send a run start behind it
    case.op(pm.READY, 2)
    case.op(pm.WAIT_WORDS, 100)
    case.config(step=0x11000)
    case.request()
    case.frame(300)
    case.frame(300)
    case.idle(40)

    # release the host at 10% and let the waiting request clear
    case.op(pm.READY, 3)
    case.op(pm.WAIT_READOUTS, 1)
    case.idle(600)
    case.frame(300)
    case.frame(300)
    case.idle(40)
    case.op(pm.READY, 2)
    case.op(pm.WAIT_READOUTS, 2)
    begin_requests(case, 2)
    case.end()
    return case, ("The host takes readout 1 at random with 50% and then holds rd_ready low "
                  "after 100 words. A run start and two frames sent meanwhile must not clear "
                  "the sums, so the rest of readout 1 still shows run 1. The host then takes "
                  "words with 10% probability, the waiting request clears once readout 1 has "
                  "ended, and run 2 is read out at 50%. Then frames of 10 points at a step of "
                  "exactly 1.0: the frame start that begins run 3 also carries a run start "
                  "request, which must wait for run 3 and its readout and then clear. Run 4 "
                  "begins once the host has taken readout 3 and the clear has ended. Its first "
                  "frame start carries the request of run 5 and RUN_FRAMES = 2, and a second "
                  "request during the run is merged with the waiting one. The host holds "
                  "rd_ready low through the end of run 4, and two frames sent while readout 4 "
                  "waits must neither begin a run nor reach the sums. Run 5 begins after the "
                  "host has taken readout 4, and the frames after readout 5 begin no further run.")


def case_lowrate():
    case = Case("lowrate", 1010, "A run at clk_lo with frames of 2,048 points",
                readouts=1)
    case.source = Source(case.rng, signal=20000, tone=0.0191, chirp=3e-6, offset=-420.0, full_scale=0.001)
    case.op(pm.READY, 0)
    case.op(pm.RATE, 1)
    case.op(pm.SETTLE)
    case.config(frame_points=2047, run_frames=0, drift_shift=5, drift_gain=0x0030, drift_start=-400)
    case.start_run()
    case.frame(2048)
    case.idle(64)
    case.end()
    return case, ("The rate is switched to clk_lo before any traffic. One frame of 2,048 "
                  "samples at a step clamped to one input interval gives 2,048 points.")


def case_passthrough():
    case = Case("passthrough", 1111, "A short run while the testbench checks pt_out",
                readouts=1)
    case.source = Source(case.rng, signal=9000, tone=0.11, offset=120.0)
    case.op(pm.READY, 0)
    case.config(frame_points=7, run_frames=1, step=0x11800, drift_gain=0x0100)
    case.start_run()
    case.frame(10)
    case.frame(10)
    case.idle(40)
    case.end()
    return case, ("A run of two frames of 8 points. The testbench checks pt_out against pt_in "
                  "on every case, this one included.")


def case_resetsweep():
    offsets = range(0, 140, 2)
    group = 5
    case = Case("resetsweep", 1212, "Each reset swept across the transfer of a readout word between the clocks",
                readouts=2 * len(offsets) + len(offsets) // group)
    case.source = Source(case.rng, signal=13000, tone=0.047, offset=520.0)
    words = 13
    timed = 1 << 64
    taken = 0
    ended = 0

    # one run of 12 points, read out only when the host is released
    def held_run():
        case.config(frame_points=words - 2, run_frames=0, step=0x10000, drift_gain=0x0080)
        case.op(pm.READY, 1)
        case.start_run()
        case.frame(words - 1)
        case.idle(40)
        case.op(pm.WAIT_NS, 500)

    # take a few words, then reset at an offset from the last transfer
    # The FIFO and its output register hold 9 of the 13 words, so each of up to 4 freed slots gets a word.
    def cut(reset, offset):
        nonlocal taken
        count = case.rng.randint(1, 4)
        taken += count
        case.op(pm.READY, 0)
        case.op(pm.WAIT_WORDS, taken, timed | offset * 1000)
        case.op(reset, 400)
        return count

    # let the host take the restarted readout in full
    def read_all():
        nonlocal taken, ended
        taken += words
        ended += 1
        case.op(pm.READY, 0)
        case.op(pm.WAIT_READOUTS, ended)

    plan = []
    for first in range(0, len(offsets), group):
        sys_counts = []
        for offset in offsets[first:first + group]:
            held_run()
            core = cut(pm.CORE_RESET, offset)
            held_run()
            both = cut(pm.BOTH_RESET, offset)
            plan.append(f"{offset} ns: core {core}, both {both}")

        held_run()
        for offset in offsets[first:first + group]:
            sys_counts.append(f"{offset} ns: sys {cut(pm.SYS_RESET, offset)}")
            case.op(pm.WAIT_NS, 1000)
        read_all()
        plan += sys_counts

    case.end()
    if taken != len(pm.expected_words(case.items)[0]):
        raise SystemExit("resetsweep: words taken do not add up to the model's count")
    return case, ("Every run has one frame of 12 points, so its readout is 13 words, and the host "
                  "holds rd_ready low until the FIFO and its output register hold 9 of them. The host "
                  "then takes 1 to 4 words and holds rd_ready low again, so a word is still to be "
                  "pushed into the slot that the last transfer frees. A reset of 400 ns is asserted d ns "
                  "after the clk_sys edge of that transfer, where the WAIT_WORDS item carries d in "
                  "picoseconds with bit 64 set. d steps from 0 to 138 ns by 2 ns, across the clk_sys and "
                  "clk_core cycles from the transfer to the read side seeing the pushed word, and the "
                  "testbench counts the cycle of each assertion and the quarter period of each release. "
                  "For each d a core reset abandons one readout and both resets together abandon "
                  "another. The clk_sys resets of five consecutive d cut one readout, which restarts "
                  "from its header each time and is then read out in full. "
                  "Words taken before each reset: " + "; ".join(plan) + ".")




CASES = [case_workload, case_config, case_clamp, case_shortframe, case_switch, case_corereset,
         case_sysreset, case_bothreset, case_backpressure, case_lowrate, case_passthrough,
         case_resetsweep]


def stream_words(items):
    return sum(1 for op, _arg, _data in items if op in (pm.WORD, pm.DROP))


def write_case(case, notes):
    words, engine = pm.expected_words(case.items)
    if len(engine.readouts) != case.readouts:
        raise SystemExit(f"{case.name}: {len(engine.readouts)} runs ended, {case.readouts} planned")
    if engine.running or engine.waiting or engine.clear is not None:
        raise SystemExit(f"{case.name}: a run or a request is left open at END")
    os.makedirs(CASE_DIR, exist_ok=True)
    base = os.path.join(CASE_DIR, case.name)
    with open(base + ".stim.hex", "w") as handle:
        for item in case.items:
            handle.write(pm.stim_line(*item) + "\n")
        handle.write("0" * 32 + "\n")
    with open(base + ".expect.hex", "w") as handle:
        for last, data in words:
            handle.write(pm.expect_line(last, data) + "\n")
        handle.write("f" * 17 + "\n")

    lines = ["Generated by model/cases.py; do not edit.", "", f"{case.name}: {case.summary}.", ""]
    lines += wrap(notes) + [""]
    lines.append(f"Stream words: {stream_words(case.items)}. Expected readout words: {len(words)}.")
    for number, header in enumerate(engine.readouts, 1):
        lines.append(f"Readout {number}: " + ", ".join(f"{key} {value}" for key, value in header.items()))
    with open(base + ".info", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"name": case.name, "stream": stream_words(case.items), "expected": len(words),
            "readouts": engine.readouts, "summary": case.summary}


def wrap(text, width=76):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def write_readme(results):
    rows = [("case", "stream words", "expected words", "readouts")]
    for result in results:
        rows.append((result["name"], str(result["stream"]), str(result["expected"]), str(len(result["readouts"]))))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        table.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    table.append(rule)
    text = [
        ".. Generated by model/cases.py; do not edit.",
        "",
        "Testbench cases",
        "===============",
        "",
        "Every file in this folder is generated by model/cases.py from the reference model",
        "(model/pca_model.py) with fixed seeds. Regenerate them from the project root with",
        "``python3 model/cases.py`` and commit them together with the generator.",
        "",
        "Each case NAME has a stimulus list (NAME.stim.hex), the readout words that the host",
        "must take (NAME.expect.hex) and a short description with the expected headers",
        "(NAME.info). The testbench selects a case with ``+test=NAME``.",
        "",
    ] + table + [
        "",
        f"Total stream words: {sum(result['stream'] for result in results)}.",
        "",
    ]
    with open(os.path.join(CASE_DIR, "README.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    results = []
    for build in CASES:
        case, notes = build()
        print(f"generating {case.name}")
        result = write_case(case, notes)
        print(f"  {result['stream']} stream words, {result['expected']} expected words")
        for number, header in enumerate(result["readouts"], 1):
            print(f"  readout {number}: {header}")
        results.append(result)
    write_readme(results)
    print(f"wrote {len(results)} cases to {CASE_DIR}")


if __name__ == "__main__":
    main()

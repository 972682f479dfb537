#!/usr/bin/env python3
"""Cases of the port clock gating testbench."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import cases as base  # noqa: E402
import pca_model as pm  # noqa: E402

CASE_DIR = os.environ.get("CASE_DIR", os.path.join(HERE, "cases"))
Case = base.Case
Source = base.Source

# Points per frame that cross from bank 0 into bank 1
CROSSING_POINTS = 768

# Samples beyond a frame's points, so that a step above one interval still fills the frame
SPARE = 24

# Kinds of window that the testbench checks a rate switch against (MARK_START's argument)
CLEAR_WINDOW = 1
READOUT_WINDOW = 2


def held_run(case, points, frames, **fields):
    """One run whose readout waits for the host."""
    case.op(pm.READY, 1)
    case.config(frame_points=points - 1, run_frames=frames - 1, **fields)
    case.start_run()
    for _ in range(frames):
        case.frame(points + SPARE)
    case.idle(40)


def switch_in_clear(case, rate, lead):
    """A run start served at once, with a rate switch requested lead idle cycles after its frame."""
    case.op(pm.MARK_START, CLEAR_WINDOW)
    case.request()
    case.frame(3)
    case.idle(lead)
    case.op(pm.RATE, rate)
    case.op(pm.SETTLE)
    case.idle(600)
    case.op(pm.MARK_END)


def switches_in_readout(case, rates, readout):
    """Rate switches, each requested 3 us after the one before settled, under the given readout."""
    for rate in rates:
        case.op(pm.WAIT_NS, 3000)
        case.op(pm.RATE, rate)
        case.op(pm.SETTLE)
    case.op(pm.WAIT_READOUTS, readout)
    case.op(pm.MARK_END)


def case_secondreadout():
    case = Case("secondreadout", 1501, "clk_sys resets during readouts that start with the last-word toggle set",
                readouts=4)
    case.source = Source(case.rng, signal=17000, tone=0.033, offset=380.0, full_scale=0.002)
    words = CROSSING_POINTS + 1
    taken = 0

    # readout 1 in full, which sets the last-word toggle
    case.op(pm.READY, 0)
    case.config(frame_points=CROSSING_POINTS - 1, run_frames=1, step=0x10000, drift_shift=5, drift_gain=0x0040,
                drift_start=380)
    case.start_run()
    case.frame(CROSSING_POINTS + SPARE)
    case.frame(CROSSING_POINTS + SPARE)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 1)
    taken += words
    case.op(pm.WAIT_NS, 1000)

    # readout 2 cut with every word sent and the last one waiting, a run start behind it
    held_run(case, CROSSING_POINTS, 2, drift_gain=-0x0040)
    case.request()
    case.frame(3)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, taken + words - 1)
    case.op(pm.WAIT_NS, 1000)
    case.op(pm.SYS_RESET, 400)
    taken += words - 1

    # cut the restarted readout again after its header, with a longer reset
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, taken + 1)
    case.op(pm.SYS_RESET, 1000)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_READOUTS, 2)
    taken += 1 + words
    case.op(pm.WAIT_NS, 1000)

    # the waiting request runs now; readout 3 is cut past the bank boundary
    case.op(pm.READY, 1)
    case.idle(600)
    case.frame(CROSSING_POINTS + SPARE)
    case.frame(CROSSING_POINTS + SPARE)
    case.idle(40)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, taken + 600)
    case.op(pm.SYS_RESET, 400)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_READOUTS, 3)
    taken += 600 + words
    case.op(pm.WAIT_NS, 1000)

    # readout 4 cut after its header and one point
    held_run(case, CROSSING_POINTS, 2, drift_gain=0x0020)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, taken + 2)
    case.op(pm.SYS_RESET, 400)
    case.op(pm.READY, 0)
    case.end()
    return case, ("Every run has two frames of 768 points, so each readout is 769 words and crosses from "
                  "bank 0 into bank 1. Readout 1 is taken in full, which sets the last-word toggle, and "
                  "each later readout is cut while the toggle is set. Readout 2 has a run start waiting "
                  "behind it and is cut by a clk_sys reset of 400 ns once every word has been sent and "
                  "all but the last taken, which is waiting on the port. If the core side took the reset's "
                  "clear of the toggle as the host taking that word, it would end the readout and serve "
                  "the waiting run start, and the host would never get the restarted readout 2. That "
                  "readout is cut again after its header by a reset of 1 us. Readout 3 is cut after 600 "
                  "words, past the bank boundary, and readout 4 after its header and one point.")


def case_coretraffic():
    case = Case("coretraffic", 1502, "Core resets in mid-traffic, during the clear and during a readout",
                readouts=3)
    case.source = Source(case.rng, signal=16000, tone=0.027, offset=-520.0, full_scale=0.002)
    case.op(pm.READY, 0)

    # cut a run while the sums of points 512 on are written into bank 1
    case.config(frame_points=2047, run_frames=1, step=0x10000, drift_shift=6, drift_gain=0x0080, drift_start=-520)
    case.start_run()
    case.frame(2048 + SPARE)
    case.samples(512 + 26)
    case.op(pm.CORE_RESET, 400)

    # cut the clear that serves the next run start, with every write port running
    case.config(run_frames=1, drift_gain=0x0080)
    case.request()
    case.frame(3)
    case.idle(250)
    case.op(pm.CORE_RESET, 400)

    # a full run of two frames after both resets
    case.config(run_frames=1, drift_gain=-0x0080)
    case.start_run()
    case.frame(2048 + SPARE)
    case.frame(2048 + SPARE)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 1)
    case.op(pm.WAIT_NS, 1000)

    # cut a held readout past the bank boundary
    held_run(case, 2048, 1, drift_gain=0x0100)
    case.op(pm.READY, 0)
    case.op(pm.WAIT_WORDS, 2049 + 700)
    case.op(pm.CORE_RESET, 400)

    # read every bank again after the reset
    case.config(run_frames=1, frame_points=1023)
    case.op(pm.READY, 0)
    case.start_run()
    case.frame(1024 + SPARE)
    case.frame(1024 + SPARE)
    case.idle(40)
    case.end()
    return case, ("Run 1 has frames of 2,048 points and is cut by a core reset of 400 ns in its second "
                  "frame, 26 samples after point 512, while the sums of bank 1 are being written. The "
                  "next run start is cut by a core reset in the middle of its clear, when every bank is "
                  "written at once. A run of two full frames follows and is read out in full, then a "
                  "held readout is cut by a core reset after 700 words, past the bank boundary, and a "
                  "last run of two frames of 1,024 points reads banks 0 and 1 again.")


def case_ratetraffic():
    case = Case("ratetraffic", 1503, "Rate switches with traffic before and after",
                readouts=3)
    case.source = Source(case.rng, signal=15000, tone=0.039, offset=260.0, full_scale=0.002)
    case.op(pm.READY, 0)

    # switch to clk_lo just after the bank boundary of frame 1, back in frame 2
    case.config(frame_points=2047, run_frames=1, step=0x10000, drift_shift=4, drift_gain=0x0080, drift_start=260)
    case.start_run()
    case.frame(520)
    case.op(pm.RATE, 1)
    case.samples(2048 + SPARE - 520)
    case.frame(1030)
    case.op(pm.RATE, 0)
    case.samples(2048 + SPARE - 1030)
    case.idle(40)

    # switch to clk_lo while the readout reads the sums, then run there
    case.op(pm.WAIT_NS, 2000)
    case.op(pm.RATE, 1)
    case.op(pm.SETTLE)
    case.op(pm.WAIT_READOUTS, 1)
    case.op(pm.WAIT_NS, 1000)
    case.config(frame_points=767, run_frames=1, drift_gain=-0x0080)
    case.start_run()
    case.frame(CROSSING_POINTS + SPARE)
    case.frame(CROSSING_POINTS + SPARE)
    case.idle(40)

    # back to clk_hi under readout 2, then a run with a switch at the wrap to point 0
    case.op(pm.WAIT_NS, 2000)
    case.op(pm.RATE, 0)
    case.op(pm.SETTLE)
    case.op(pm.WAIT_READOUTS, 2)
    case.config(frame_points=767, run_frames=2, drift_gain=0x0040)
    case.start_run()
    case.frame(CROSSING_POINTS + SPARE)
    case.op(pm.RATE, 1)
    case.frame(CROSSING_POINTS + SPARE)
    case.frame(CROSSING_POINTS + SPARE)
    case.idle(40)
    case.end()
    return case, ("Run 1 has two frames of 2,048 points. It switches to clk_lo 520 samples into frame 1, "
                  "just after the sums have moved into bank 1, and back to clk_hi in frame 2, so both "
                  "legs write and read every bank. The rate switches to clk_lo while its readout is "
                  "taken at full speed, so clk_core stops between reads of the sums. Run 2 has two "
                  "frames of 768 points at clk_lo, and the rate returns to clk_hi under its readout. "
                  "Run 3 switches to clk_lo between its first and second frames, where the points wrap "
                  "from bank 1 to bank 0.")


def case_rateclear():
    case = Case("rateclear", 1504, "Rate switches during the clear of a run start", readouts=2)
    case.source = Source(case.rng, signal=15500, tone=0.035, offset=-340.0, full_scale=0.002)
    case.op(pm.READY, 0)

    # switch to clk_lo early in the clear of run 1
    case.config(frame_points=2047, run_frames=1, step=0x10000, drift_shift=5, drift_gain=0x0080, drift_start=-340)
    switch_in_clear(case, 1, 100)
    case.frame(2048 + SPARE)
    case.frame(2048 + SPARE)
    case.idle(40)
    case.op(pm.WAIT_READOUTS, 1)
    case.op(pm.WAIT_NS, 1000)

    # back to clk_hi late in the clear of run 2, which must clear run 1's sums
    case.config(drift_gain=-0x0080)
    switch_in_clear(case, 0, 300)
    case.frame(2048 + SPARE)
    case.frame(2048 + SPARE)
    case.idle(40)
    case.end()
    return case, ("Each run start is served at its frame start, and the rate is switched while the clear "
                  "writes all 2,048 points through port 0 of every SRAM. The switch to clk_lo is requested "
                  "about 100 cycles after the frame start of run 1 and the switch back to clk_hi about 300 "
                  "cycles after that of run 2, so clk_core stops early and late in a clear, each time "
                  "right after an edge that wrote all eight SRAMs. Both runs have two frames of 2,048 "
                  "points, so every address of every bank is read out, and run 2's readout shows that "
                  "its clear removed run 1's sums.")


def case_ratereadout():
    case = Case("ratereadout", 1505, "Rate switches while the readout reads the sums", readouts=2)
    case.source = Source(case.rng, signal=16500, tone=0.029, offset=450.0, full_scale=0.002)
    case.op(pm.READY, 0)

    # four switches under a readout taken at full speed
    case.config(frame_points=2047, run_frames=1, step=0x10000, drift_shift=5, drift_gain=0x0060, drift_start=450)
    case.start_run()
    case.op(pm.MARK_START, READOUT_WINDOW)
    case.frame(2048 + SPARE)
    case.frame(2048 + SPARE)
    case.idle(40)
    switches_in_readout(case, (1, 0, 1, 0), 1)
    case.op(pm.WAIT_NS, 1000)

    # two switches under a readout taken at a random pace
    case.op(pm.READY, 2)
    case.config(frame_points=1023, run_frames=1, drift_gain=-0x0060)
    case.start_run()
    case.op(pm.MARK_START, READOUT_WINDOW)
    case.frame(1024 + SPARE)
    case.frame(1024 + SPARE)
    case.idle(40)
    switches_in_readout(case, (1, 0), 2)
    case.end()
    return case, ("The readout port reads the sums whenever the FIFO has room, so with the host taking "
                  "words the reads go on through the whole readout. Run 1 has two frames of 2,048 points "
                  "and its readout is taken at full speed while the rate switches to clk_lo and back twice, "
                  "each switch requested 3 us after the one before settled. Run 2 has two frames of 1,024 "
                  "points and its readout is taken at a random pace under one switch to clk_lo and back.")


CASES = [case_secondreadout, case_coretraffic, case_ratetraffic, case_rateclear, case_ratereadout]


def write_case(case, notes, folder):
    words, engine = pm.expected_words(case.items)
    if len(engine.readouts) != case.readouts:
        raise SystemExit(f"{case.name}: {len(engine.readouts)} runs ended, {case.readouts} planned")
    if engine.running or engine.waiting or engine.clear is not None:
        raise SystemExit(f"{case.name}: a run or a request is left open at END")
    base_path = os.path.join(folder, case.name)
    with open(base_path + ".stim.hex", "w") as handle:
        for item in case.items:
            handle.write(pm.stim_line(*item) + "\n")
        handle.write("0" * 32 + "\n")
    with open(base_path + ".expect.hex", "w") as handle:
        for last, data in words:
            handle.write(pm.expect_line(last, data) + "\n")
        handle.write("f" * 17 + "\n")
    stream = base.stream_words(case.items)
    lines = ["Generated by tests/gated/gated_cases.py; do not edit.", "", f"{case.name}: {case.summary}.", ""]
    lines += base.wrap(notes) + [""]
    lines.append(f"Stream words: {stream}. Expected readout words: {len(words)}.")
    for number, header in enumerate(engine.readouts, 1):
        lines.append(f"Readout {number}: " + ", ".join(f"{key} {value}" for key, value in header.items()))
    with open(base_path + ".info", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return stream, len(words), engine.readouts


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in CASES:
        case, notes = build()
        print(f"generating {case.name}")
        stream, expected, readouts = write_case(case, notes, CASE_DIR)
        print(f"  {stream} stream words, {expected} expected words")
        for number, header in enumerate(readouts, 1):
            print(f"  readout {number}: {header}")
    print(f"wrote {len(CASES)} cases to {CASE_DIR}")


if __name__ == "__main__":
    main()

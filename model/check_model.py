#!/usr/bin/env python3
"""Reference model self-check."""

import math
import sys

import pca_model as pm

failures = 0


def check(name, got, want):
    global failures
    if got == want:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {got!r}, want {want!r}")


def check_true(name, condition, detail=""):
    check(name + (f" ({detail})" if detail else ""), bool(condition), True)


def config(address, data):
    return (pm.WORD, 0, 1 << 81 | address << 64 | data)


def sample(sig_i=0, sig_q=0, a_i=1024, a_q=0, b_i=1024, b_q=0, frame=0):
    word = (sig_i & 0xFFFF | (sig_q & 0xFFFF) << 16 | (a_i & 0xFFF) << 32 | (a_q & 0xFFF) << 44
            | (b_i & 0xFFF) << 56 | (b_q & 0xFFF) << 68 | frame << 80)
    return (pm.WORD, 0, word)


def expect_case_error(name, items):
    try:
        pm.expected_words(items)
    except pm.CaseError as error:
        print(f"ok    {name} raises: {error}")
        return
    global failures
    failures += 1
    print(f"FAIL  {name}: no error raised")


# check helpers
print("arithmetic helpers")
check("round_1(-3) rounds half up", pm.round_shift(-3, 1), -1)
check("round_1(3) rounds half up", pm.round_shift(3, 1), 2)
check("sat_16(40000)", pm.sat(40000, 16), 32767)
check("sat_16(-40000)", pm.sat(-40000, 16), -32768)

# check mixer rounding and saturation
print("reference mixer")
check("128/256 rounds up to 1", pm.mixer(128, 0, 1, 0), (1, 0))
check("-128/256 rounds up to 0", pm.mixer(-128, 0, 1, 0), (0, 0))
check("-129/256 rounds to -1", pm.mixer(-129, 0, 1, 0), (-1, 0))
check("conjugate product", pm.mixer(0, 1000, 1000, 0), (0, 3906))
check("full-scale saturates", pm.mixer(-2048, -2048, -2048, -2048), (32767, 0))

# check rotator rounding and saturation
print("rotator")
check("512/1024 rounds up to 1", pm.rotator(512, 0, 1, 0), (1, 0))
check("-512/1024 rounds up to 0", pm.rotator(-512, 0, 1, 0), (0, 0))
check("unit beat note passes the signal", pm.rotator(1234, -4321, 1024, 0), (1234, -4321))
check("conjugate of beat note 1", pm.rotator(0, 1024, 0, 1024), (1024, 0))
check("full-scale saturates", pm.rotator(-32768, -32768, -2048, -2048), (131071, 0))

# check the CORDIC table and angles
print("CORDIC")
table = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]
check("A[i] table", pm.CORDIC_ANGLES, table)
for x, y, want in ((10000, 0, 0), (10000, 10000, 8192), (0, 10000, 16384), (-10000, 10000, 24576),
                   (-10000, 0, 32768), (-10000, -10000, 40960), (0, -10000, 49152),
                   (10000, -10000, 57344), (32767, 32767, 8192), (-32768, -32768, 40960)):
    got = pm.cordic(x, y)
    distance = min((got - want) % 65536, (want - got) % 65536)
    check_true(f"theta({x}, {y}) near {want}", distance <= 4, f"got {got}")
worst = 0
for n in range(720):
    angle = 2 * math.pi * n / 720
    x, y = round(9000 * math.cos(angle)), round(9000 * math.sin(angle))
    want = (math.atan2(y, x) / (2 * math.pi) * 65536) % 65536
    got = pm.cordic(x, y)
    worst = max(worst, min((got - want) % 65536, (want - got) % 65536))
check_true("720 angles within 4 units", worst <= 4, f"worst {worst:.2f}")

# check the drift loop settles without a dead band (DR-8)
print("drift loop")
for k in range(13):
    d = 0
    for _ in range(40 * (1 << k) + 100):
        d = pm.drift_update(d, 1000, k)
    check_true(f"k = {k}: constant increment 1000 settles within one unit", abs(d - 1000 * 4096) < 4096, f"d = {d}")
d = 0
for _ in range(4000):
    d = pm.drift_update(d, 1000, 8)
check_true("k = 8 from d = 0: settles within half a unit", 0 <= 1000 * 4096 - d <= 128, f"d = {d}")
d = (1000 << 12) - 4096
for _ in range(2100):
    d = pm.drift_update(d, 1000, 12)
check_true("k = 12: an offset of one unit shrinks to half a unit", 1000 * 4096 - d <= 2048, f"offset {1000 * 4096 - d}")
check("k = 0 follows the increment", pm.drift_update(12345, -77, 0), -77 * 4096)

# check step and clamp (DR-2)
print("step and clamp")
check("nominal 1.0, adj -66 clamps to 0x10000", pm.step_from_drift(-66 << 12, 0x100, 0x10000), (0x10000, True))
check("adj +1/2 rounds up to 1", pm.step_from_drift(1 << 12, 0x80, 0x20000), (0x20001, False))
check("adj -1/2 rounds up to 0", pm.step_from_drift(-(1 << 12), 0x80, 0x20000), (0x20000, False))
check("largest step with positive drift clamps", pm.step_from_drift(5 << 12, 0x100, 0xFFFFF), (0xFFFFF, True))
check("0x10000 exactly is not clamped", pm.step_from_drift(0, 0x100, 0x10000), (0x10000, False))
check("0xFFFFF exactly is not clamped", pm.step_from_drift(1 << 12, 0x100, 0xFFFFE), (0xFFFFF, False))

# check the resampler accumulator
print("resampler")
engine = pm.Engine()
emits = []
for n in range(7):
    point = engine.resample((0, 0), 0x18000, int(n == 0))
    emits.append(None if point is None else point[0])
check("step 1.5 emits two points in three samples", emits, [0, 1, None, 2, 3, None, 4])
check("point 1 at phase 16", engine.position, 0x8000)
engine = pm.Engine()
engine.index = 2046
engine.position = 0
for _ in range(4):
    point = engine.resample((0, 0), 0x10000, 0)
check("point index saturates at 2048", point[0], 2048)

# check frames of one point by hand
print("frames of one point")
signals = [(1000, -2000), (3000, 4000), (-5000, 6000), (7, -8)]
items = [(pm.READY, 0, 0), config(pm.FRAME_POINTS, 0), config(pm.RUN_FRAMES, 2),
         config(pm.RUN_CONTROL, 1), sample(frame=1), (pm.IDLE, 600, 0)]
items += [sample(*signals[0]), sample(*signals[1])]
items += [sample(*signals[2], frame=1), sample(*signals[3], frame=1), sample(frame=1)]
items += [(pm.IDLE, 100, 0), (pm.END, 0, 0)]
words, engine = pm.expected_words(items)

# phase 0 of an even TAPS takes the sample TAPS/2 back alone
back = pm.TAPS // 2
stream = [(0, 0)] + signals + [(0, 0)]
starts = [3, 4, 5]
sum_i = sum(stream[start - back][0] for start in starts)
sum_q = sum(stream[start - back][1] for start in starts)
check("TAPS is even", pm.TAPS % 2, 0)
check("header: 1 point, 3 frames", words[0], (0, 1 | 3 << 12))
check(f"point 0 sums the rotated sample {back} back", words[1], (1, (sum_i & 0xFFFFFFFF) | (sum_q & 0xFFFFFFFF) << 32))
check("readout length", len(words), 2)

# check a short first frame and the short-frame status
print("short frames")
items = [(pm.READY, 0, 0), config(pm.FRAME_POINTS, 3), config(pm.RUN_FRAMES, 1),
         config(pm.RUN_CONTROL, 1), sample(frame=1), (pm.IDLE, 600, 0)]
items += [sample(100, 0)] * 6 + [sample(100, 0, frame=1), sample(100, 0)]
items += [sample(100, 0, frame=1)] + [sample(100, 0)] * 5
items += [(pm.IDLE, 100, 0), (pm.END, 0, 0)]
words, engine = pm.expected_words(items)
check("header: 4 points, 2 frames, 1 short of length 2", words[0], (0, 4 | 2 << 12 | 1 << 25 | 2 << 32))
check("points 2 and 3 hold frame 2 only", [w[1] & 0xFFFFFFFF for w in words[1:]], [200, 200, 100, 100])

# check the 32-bit sum bound
print("sum bound")
engine = pm.Engine()
engine.shadow[pm.FRAME_POINTS] = 0
engine.shadow[pm.RUN_FRAMES] = 4095
engine.request_written = True
engine.average(1, False, None)
engine.now = 1000
for frame in range(4096):
    engine.average(1, False, (0, -(1 << 19), (1 << 19) - 1))
check("run of 4096 frames ends", engine.running, False)
header = pm.decode_header(engine.expected[0][1])
check("header frames per run", header["frames"], 4096)
check("largest sums fit 32 bits", engine.expected[1][1], 0x7FFFF000 << 32 | 0x80000000)

# check that a request on the frame start that begins a run waits for that run
print("request at the start of a run")
engine = pm.Engine()
items = [(pm.READY, 0, 0), config(pm.FRAME_POINTS, 0), config(pm.RUN_CONTROL, 1), sample(frame=1),
         (pm.IDLE, 600, 0), config(pm.RUN_CONTROL, 1), sample(frame=1)]
for item in items:
    engine.step(*item)
check("run 1 ends on its one point", (engine.running, len(engine.readouts)), (False, 1))
check("the request waits for readout 1", (engine.waiting, engine.clear), (True, None))
engine.step(pm.WAIT_READOUTS, 1, 0)
check_true("the request clears after readout 1", not engine.waiting and engine.clear is not None)
for item in [(pm.IDLE, 600, 0), sample(frame=1), (pm.WAIT_READOUTS, 2, 0), (pm.END, 0, 0)]:
    engine.step(*item)
check("run 2 follows", (len(engine.readouts), engine.waiting, engine.clear), (2, False, None))

# check that undefined cases are refused
print("undefined cases")
base = [(pm.READY, 0, 0), config(pm.FRAME_POINTS, 0), config(pm.RUN_CONTROL, 1), sample(frame=1)]
expect_case_error("frame start at the end of a clear", base + [(pm.IDLE, 500, 0), sample(frame=1), (pm.END, 0, 0)])
expect_case_error("frame start after a switch inside the window", base + [(pm.RATE, 1, 0), (pm.IDLE, 100, 0),
                                                                           sample(frame=1), (pm.END, 0, 0)])
expect_case_error("case without END", base)

if failures:
    sys.exit(f"model check FAILED: {failures} wrong values")
print("model check passed")

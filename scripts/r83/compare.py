"""Clock arrival and hold slack changes from release 1.1 to the gating ECO.

Usage: compare.py TIMING_DIR MODE [REGISTERS_TSV]

REGISTERS_TSV lists the register clock pins below each feed net (feed_nets.sh).
"""
import collections
import sys


def table(path, columns):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != columns:
                sys.exit(f"compare: FAIL: {path}:{number}: unparsed line")
            rows[words[0]] = words[1:]
    if not rows:
        sys.exit(f"compare: FAIL: {path} is empty")
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    timing, mode = sys.argv[1:3]

    # Clock arrivals at the register clock pins
    before = table(f"{timing}/duty/{mode}/clock_arrivals.tsv", 3)
    after = table(f"{timing}/gated/{mode}/clock_arrivals.tsv", 3)
    shifts = []
    for pin in sorted(before.keys() & after.keys()):
        early = (float(after[pin][0]) - float(before[pin][0])) * 1e3
        late = (float(after[pin][1]) - float(before[pin][1])) * 1e3
        shifts.append((late, early, pin))
    print(f"compare: {mode} {len(shifts)} register clock pins in both, "
          f"{len(before.keys() - after.keys())} only in release 1.1, {len(after.keys() - before.keys())} only in the ECO")
    bins = collections.Counter()
    for late, early, pin in shifts:
        bins[round(late)] += 1
    print("compare: late arrival shift (ps): pins")
    for shift in sorted(bins):
        print(f"compare:   {shift:+4d} ps: {bins[shift]}")
    print("compare: largest late shifts")
    for late, early, pin in sorted(shifts, reverse=True)[:5]:
        print(f"compare:   {pin} late {late:+.1f} ps, early {early:+.1f} ps")

    # Late shift of the registers below each feed net
    if len(sys.argv) == 4:
        late_shift = {pin: late for late, early, pin in shifts}
        below = collections.defaultdict(list)
        with open(sys.argv[3]) as file:
            for number, line in enumerate(file, 1):
                words = line.rstrip("\n").replace("\\", "").split("\t")
                if len(words) != 2:
                    sys.exit(f"compare: FAIL: {sys.argv[3]}:{number}: unparsed line")
                if words[1] in late_shift:
                    below[words[0]].append(late_shift[words[1]])
        if not below:
            sys.exit(f"compare: FAIL: no register of {sys.argv[3]} is timed")
        print("compare: late shift of the registers below each feed net (ps): count, least, mean, most")
        for net, values in sorted(below.items()):
            print(f"compare:   {net}: {len(values)}, {min(values):+.1f}, {sum(values) / len(values):+.1f}, {max(values):+.1f}")
        listed = set()
        with open(sys.argv[3]) as file:
            for line in file:
                listed.add(line.rstrip("\n").replace("\\", "").split("\t")[1])
        outside = [(late, pin) for late, early, pin in shifts if abs(late) > 5 and pin not in listed]
        print(f"compare: {len(outside)} register clock pins outside these trees moved by more than 5 ps")
        for late, pin in sorted(outside, reverse=True)[:6]:
            print(f"compare:   {pin} late {late:+.1f} ps")

    # Hold slack at each endpoint
    before = table(f"{timing}/duty/{mode}/hold_slacks.tsv", 3)
    after = table(f"{timing}/gated/{mode}/hold_slacks.tsv", 3)
    changes = []
    for pin in before.keys() & after.keys():
        changes.append(((float(after[pin][0]) - float(before[pin][0])) * 1e3, pin))
    changes.sort()
    fell = [change for change in changes if change[0] < -10]
    print(f"compare: {mode} {len(changes)} hold endpoints in both, {len(fell)} lost more than 10 ps")
    print("compare: worst hold endpoints in the ECO, with release 1.1's slack")
    for pin, (slack, start) in sorted(after.items(), key=lambda item: float(item[1][0]))[:8]:
        old = before.get(pin, ["nan"])[0]
        print(f"compare:   {pin} from {start}: {float(slack):.4f} ns, release 1.1 {float(old):.4f} ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Issue rate of store streams on resident mask lines, T3 to W with the write buffer."""

import sys

ENTRIES = 4


def bank_of(line):
    return (line ^ (line >> 1)) & 1


def cycles_per_beat(stream, beats):
    slots = [None] * ENTRIES
    t3 = d4 = r5 = w = None
    r5_pin = set()
    issue_hold = False
    issued = 0
    f2 = stream(0)
    captures = []
    now = 0
    while len(captures) < beats:
        # T3 reads its bank unless the line is buffered
        t3_match = {e for e in range(ENTRIES) if t3 is not None and slots[e] == t3}
        d4_match = {e for e in range(ENTRIES) if d4 is not None and slots[e] == d4}
        read = {bank_of(t3)} if t3 is not None and not t3_match else set()
        pinned = t3_match | d4_match | r5_pin

        # W: merge, direct write to an idle bank, or the lowest free entry
        loaded = set()
        direct = None
        if w is not None:
            if w in slots:
                loaded.add(slots.index(w))
            elif bank_of(w) not in read:
                direct = bank_of(w)
            elif None in slots:
                loaded.add(slots.index(None))
                slots[slots.index(None)] = w
            else:
                sys.exit("write buffer overflow in cycle %d" % now)

        # Lowest unpinned entry of each bank that T3 and W leave idle
        for bank in (0, 1):
            if bank in read or bank == direct:
                continue
            for e in range(ENTRIES):
                if slots[e] is not None and bank_of(slots[e]) == bank and e not in pinned:
                    if e not in loaded:
                        slots[e] = None
                    break

        # Issue hold for the next cycle
        capture = f2 is not None and not issue_hold
        may_allocate_d4 = d4 is not None and not d4_match
        may_allocate_r5 = r5 is not None and not r5_pin
        count = ENTRIES - slots.count(None)
        if may_allocate_r5 and capture:
            count += 1
        next_hold = may_allocate_d4 and count >= ENTRIES

        # Registers
        w = r5
        r5 = d4
        r5_pin = d4_match
        d4 = t3
        t3 = f2 if capture else None
        if capture:
            captures.append(now)
            issued += 1
            f2 = stream(issued)
        issue_hold = next_hold
        now += 1
        if now > 100 * beats:
            sys.exit("no progress")
    # The first quarter is the start from an empty buffer
    first = beats // 4
    return (captures[-1] - captures[first]) / (beats - 1 - first)


def footprint(offsets, group_step):
    # Eight 32-lane instructions, each a group of four tiles, written twice
    def line(k):
        instruction = (k // 4) % 8
        return 4096 + instruction * group_step * 4 + offsets[k % 4]
    return line


# Every fourth line address is in bank 0
def one_bank(lines):
    return lambda k: 4 * (k % lines)


# Stated intervals in cycles per beat
streams = [
    ("back-to-back stores to one line", lambda k: 100, 1.0),
    ("first writes over 2x2", footprint((0, 1, 2, 3), 1), 1.0),
    ("first writes over 1x4", footprint((0, 1, 4, 5), 2), 1.0),
    ("first writes over 4x1", footprint((0, 2, 64, 66), 1), 1.0),
    ("one-bank stream over 16 lines", one_bank(16), 2.0),
    ("one-bank stream, each line once", one_bank(1 << 20), 2.0),
]

failed = False
for name, stream, stated in streams:
    interval = cycles_per_beat(stream, 1024)
    print("%-34s %.3f cycles per beat (stated %.1f)" % (name, interval, stated))
    if interval > stated + 1e-9:
        failed = True
sys.exit(1 if failed else 0)

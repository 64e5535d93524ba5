#!/usr/bin/env python3
"""Steady-state issue rate of store streams through T3 to R5 and the write buffer."""

import sys

BUFFER = 4
CYCLES = 400


def certain_drains(buffer, t3):
    # Lowest-numbered entry of each bank that T3 does not use
    t3_bank = t3[1] if t3 else None
    drains = []
    for bank in (0, 1):
        if bank == t3_bank:
            continue
        for entry in buffer:
            if entry[1] == bank:
                drains.append(entry)
                break
    return drains


def issue_rate(stream):
    buffer = []
    t3 = d4 = r5 = None
    issued = 0
    index = 0
    f2 = stream(index)
    for cycle in range(CYCLES):
        buffered = {line for line, bank in buffer}
        in_flight = {beat[0] for beat in (t3, d4, r5) if beat}
        staying = buffered - {line for line, bank in certain_drains(buffer, t3)}
        hold = len(staying | in_flight) >= BUFFER

        # T3 reads its bank unless the write buffer holds the line
        read = set()
        matched = None
        if t3:
            if t3[0] in buffered:
                matched = t3[0]
            else:
                read.add(t3[1])

        # One drain per idle bank, never the entry that T3 matched
        drained = []
        for bank in (0, 1):
            if bank in read:
                continue
            for entry in buffer:
                if entry[1] == bank and entry[0] != matched:
                    drained.append(entry)
                    break

        # R5 rewrites its line, keeping an entry that drains in this cycle
        rewritten = r5[0] if r5 else None
        for entry in drained:
            if entry[0] != rewritten:
                buffer.remove(entry)
        if r5 and r5[0] not in {line for line, bank in buffer}:
            if len(buffer) >= BUFFER:
                sys.exit("write buffer overflow in cycle %d" % cycle)
            buffer.append(r5)

        r5 = d4
        d4 = t3
        if hold:
            t3 = None
        else:
            t3 = f2
            index += 1
            f2 = stream(index)
            if cycle >= CYCLES // 2:
                issued += 1
    return issued / (CYCLES - CYCLES // 2)


# Streams of rewriting stores as (line, bank); every line hits in the tags
streams = [
    ("one line", lambda k: (0, 0), 1.0),
    ("lines of one bank", lambda k: (2 * (k % 16), 0), 0.5),
    ("lines of alternating banks", lambda k: (k % 16, k % 2), 1.0),
]

failed = False
for name, stream, expected in streams:
    rate = issue_rate(stream)
    print("%-28s %.2f beats per cycle (stated %.2f)" % (name, rate, expected))
    if abs(rate - expected) > 0.01:
        failed = True
sys.exit(1 if failed else 0)

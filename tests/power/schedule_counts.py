#!/usr/bin/env python3
"""Macro access counts of the workload, from the pass schedule"""

import re
import sys
from collections import Counter

LANES = 6
ROWS = 32
COLUMNS = 64
WORDS = 8
REACH = 3

# Iterations of each frame of the workload case. The first frame after reset
# also initializes the zone state.
FRAME_ITERATIONS = [12, 1]

# Beats of a histogram frame, four banks a buffer
HISTOGRAM_BEATS = 1024
HISTOGRAM_BANKS = 4

MACROS = ([f"u_hist_ram{index}" for index in range(8)] + [f"u_state_ram{index}" for index in range(4)]
          + [f"u_field_ram{index}" for index in range(4)])


def steps():
    """First block, last block and base word of each step of a row."""
    found = []
    first = 0
    while first < COLUMNS:
        base = (first - 3) // 8
        last = min(first + LANES - 1, 8 * base + 12, COLUMNS - 1)
        found.append((first, last, base))
        first = last + 1
    return found


def window_reads():
    """Reads of one pass's window, by bank of the pair.

    In each step every kernel row that lies inside the grid takes one cycle,
    in which words qa and qa + 1 of that row are read unless they lie outside
    the grid. Word q of row r is in bank (r + q) mod 2.
    """
    reads = Counter()
    for row in range(ROWS):
        for _, _, base in steps():
            for source_row in range(max(row - REACH, 0), min(row + REACH, ROWS - 1) + 1):
                for word in (base, base + 1):
                    if 0 <= word < WORDS:
                        reads[(source_row + word) % 2] += 1
    return reads


def result_words():
    """Words written at the end of each step, by bank of the pair.

    A step writes the word of its first block and, where its last block lies
    in the next word, that word too, so a word shared by two steps is written
    twice.
    """
    writes = Counter()
    for row in range(ROWS):
        for first, last, _ in steps():
            for word in sorted({first // 8, last // 8}):
                writes[(row + word) % 2] += 1
    return writes


def new_words():
    """Words that a row's steps touch first, by bank of the pair.

    The update pass reads each of these once for the levels and once for the
    filter history, before the step's first update, so every word of the row
    is read twice a pass.
    """
    reads = Counter()
    for row in range(ROWS):
        seen = set()
        for first, last, _ in steps():
            for word in sorted({first // 8, last // 8} - seen):
                reads[(row + word) % 2] += 1
                seen.add(word)
    return reads


def histogram_reads():
    """Histogram words read by one gain pass, by bank of the buffer.

    A step reads the pairs of blocks from first / 2 to last / 2, one a cycle,
    so a pair split between two steps is read twice. Pair n lies in bank
    n mod 4.
    """
    reads = Counter()
    for _ in range(ROWS):
        for first, last, _ in steps():
            for pair in range(first // 2, last // 2 + 1):
                reads[pair % HISTOGRAM_BANKS] += 1
    return reads


def expected_counts():
    """Access and write cycles of each macro over the workload run."""
    access = Counter()
    write = Counter()
    window = window_reads()
    results = result_words()
    feeds = new_words()
    histogram = histogram_reads()

    for frame, iterations in enumerate(FRAME_ITERATIONS):
        # Ingest: beat n of the frame is written to bank n mod 4 of buffer A
        # for the first frame and buffer B for the second
        for bank in range(HISTOGRAM_BANKS):
            name = f"u_hist_ram{HISTOGRAM_BANKS * (frame % 2) + bank}"
            access[name] += HISTOGRAM_BEATS // HISTOGRAM_BANKS
            write[name] += HISTOGRAM_BEATS // HISTOGRAM_BANKS

        # Initialization: every level and history word of S0 and S1, one
        # address of each a cycle
        if frame == 0:
            for bank in range(2):
                access[f"u_state_ram{bank}"] += 256
                write[f"u_state_ram{bank}"] += 256

        gain_passes = iterations
        update_passes = iterations
        closing_passes = 1

        # Gain passes: window reads of S0 and S1, error words written to S2
        # and S3, and the histogram pairs of the frame's buffer
        for bank in range(2):
            access[f"u_state_ram{bank}"] += gain_passes * window[bank]
            access[f"u_state_ram{2 + bank}"] += gain_passes * results[bank]
            write[f"u_state_ram{2 + bank}"] += gain_passes * results[bank]
        for bank in range(HISTOGRAM_BANKS):
            access[f"u_hist_ram{HISTOGRAM_BANKS * (frame % 2) + bank}"] += gain_passes * histogram[bank]

        # Update passes: window reads of S2 and S3, two feed reads of each new
        # word, and the level and history writes of every result word
        for bank in range(2):
            access[f"u_state_ram{2 + bank}"] += update_passes * window[bank]
            access[f"u_state_ram{bank}"] += update_passes * (2 * feeds[bank] + 2 * results[bank])
            write[f"u_state_ram{bank}"] += update_passes * 2 * results[bank]

        # Closing pass: window reads of S0 and S1, and each result word as one
        # write into every field bank
        for bank in range(2):
            access[f"u_state_ram{bank}"] += closing_passes * window[bank]
        for bank in range(4):
            access[f"u_field_ram{bank}"] += closing_passes * sum(results.values())
            write[f"u_field_ram{bank}"] += closing_passes * sum(results.values())

        # Streaming: the 256 level words once each, half in each of S0 and
        # S1, and the 1,024 field words once each, a quarter in each field bank
        for bank in range(2):
            access[f"u_state_ram{bank}"] += ROWS * WORDS // 2
        for bank in range(4):
            access[f"u_field_ram{bank}"] += 1024 // 4

    return access, write


def read_log(path):
    """Counts that the counters printed at the end of the run."""
    pattern = re.compile(r"^power: macro (\S+) access (\d+) write (\d+) edges (\d+) stray (\d+) missed (\d+)$")
    clock = re.compile(r"^power: clk (\d+) rising edges, reset (\d+) cycles")
    macros = {}
    cycles = None
    reset_cycles = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            found = pattern.match(line)
            if found:
                macros[found.group(1)] = tuple(int(value) for value in found.groups()[1:])
            found = clock.match(line)
            if found:
                cycles, reset_cycles = int(found.group(1)), int(found.group(2))
    return macros, cycles, reset_cycles


def main(arguments):
    if len(arguments) != 1:
        print("usage: schedule_counts.py WORKLOAD_LOG")
        return 2
    print(f"schedule: {LANES} lanes, {len(steps())} steps a row, frames of {FRAME_ITERATIONS} iterations")
    access, write = expected_counts()

    try:
        measured, cycles, reset_cycles = read_log(arguments[0])
    except OSError as error:
        print(f"schedule: FAIL cannot read the log: {error}")
        return 1
    if cycles is None or reset_cycles is None:
        print("schedule: FAIL the log has no clock count")
        return 1
    print(f"schedule: {cycles} cycles simulated, reset in {reset_cycles}")

    # Compare each macro. A macro's clock also runs in every reset cycle, in
    # which its ce is low, so the edges must be the accesses plus the reset.
    failures = 0
    print()
    print(f"  {'macro':<14}{'access':>9}{'simulated':>11}{'write':>8}{'simulated':>11}"
          f"{'edges':>8}{'access + reset':>16}")
    for name in MACROS:
        if name not in measured:
            print(f"  {name:<14} missing from the log")
            failures += 1
            continue
        access_seen, write_seen, edges, stray, missed = measured[name]
        notes = []
        if access_seen != access[name]:
            notes.append(f"access differs by {access_seen - access[name]:+d}")
        if write_seen != write[name]:
            notes.append(f"write differs by {write_seen - write[name]:+d}")
        if edges != access_seen + reset_cycles:
            notes.append(f"edges differ from access + reset by {edges - access_seen - reset_cycles:+d}")
        if stray or missed:
            notes.append(f"{stray} stray and {missed} missed edges")
        failures += bool(notes)
        row = (f"  {name:<14}{access[name]:>9}{access_seen:>11}{write[name]:>8}{write_seen:>11}"
               f"{edges:>8}{access_seen + reset_cycles:>16}  {'; '.join(notes)}")
        print(row.rstrip())
    print()

    if failures:
        print(f"schedule: FAIL {failures} of {len(MACROS)} macros differ from the schedule")
        return 1
    print(f"schedule: PASS {len(MACROS)} macros match the schedule, each clocked {reset_cycles} more times in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

"""Test cases of the top-level testbench, one Case per run."""

import sys

import iex
from iex import State
from cases import Case, Segment, Action, ONE, px, yaw_a, pixel_lines, TOP_REGS

SCALE_1_0002 = px(2048 * 2e-4)


def lattice(words, offsets=(12, 44)):
    return [64 * k + offset for k in words for offset in offsets]


def spread(i, x16):
    return (7 * i + 3) % 16


def load_state(state):
    """Writes that load `state` into the filter through X0 and CTRL."""
    writes = [(0, TOP_REGS[name], value & 0xFFFFFFFF)
              for name, value in zip(("X0_DX", "X0_DY", "X0_A", "X0_B"), state.s)]
    return writes + [(0, TOP_REGS["CTRL"], 0x3)]


def top_state(segment, dx=0, dy=0, a=0, b=0, ref=0):
    segment.top.update({"X0_DX": dx, "X0_DY": dy, "X0_A": a, "X0_B": b, "REF0": ref & 0xFFF})


def reserved_in(segment, first, count):
    """Reserved codes in the records of map lines first .. first+count-1."""
    beats = sum(len(line.beats()) for line in segment.lines[:first])
    span = sum(len(line.beats()) for line in segment.lines[first:first + count])
    codes = [v for e in segment.entries if beats <= e[0] < beats + span for rec in e[4] for v in rec]
    return codes.count(iex.CODE_RESERVED)


def pixels_missing(segment, line):
    """Whether a cluster of the first beat of a map line gets a reserved or empty code."""
    beat = sum(len(previous.beats()) for previous in segment.lines[:line])
    codes = [v for e in segment.entries if e[0] == beat for rec in e[4] for v in rec]
    return iex.CODE_RESERVED in codes or iex.CODE_EMPTY in codes


# Sustained workload

def workload():
    case = Case("workload")
    seg = Segment(100, seed=0x5EED0001)
    top_state(seg, px(0.3125), px(0.1875), yaw_a(0.1), SCALE_1_0002, ref=104)
    for y in range(101, 111):
        seg.add_line(y, lattice(range(256)), spread)
    case.add(seg)
    updates_workload(case)
    return case


# The lattice at x = 2k + 0.5 on y = Y + 0.5, with five beads 16 lines apart
# measured one at a time. Each bead sits off its table entry by its own
# amount, so every update moves the records. The map is not held back, but
# the position queues keep the transform within a line of its sweep, so the
# states of each map line are bounded as for a map held back to its sweep.

def updates_workload(case):
    start = 1600
    seg = Segment(start, seed=0x5EED0017, shift=1)
    seg.background = 0x7FF
    top_state(seg, ref=start)
    seg.top.update({"KALMAN_EN": 1, "P0_A": 0x100, "P0_B": 0x100})
    offsets = ((0.25, -0.1875), (-0.125, 0.25), (0.3125, 0.0625), (-0.25, -0.25), (0.125, 0.3125))
    for k, (xf, (dx, dy)) in enumerate(zip((300, 700, 150, 900, 520), offsets)):
        truth = State(px(dx), px(dy), yaw_a(0.1), 0, ref=start)
        seg.add_bead(xf, start + 16 * (k + 1), truth, (1800, 2000, 1600, 1900))
    seg.table.append(((start + 1500) & 0xFFF) << 10 | 512)
    seg.table_valid = True
    seg.top["FID_COUNT"] = len(seg.table)
    for y in range(start + 1, start + 101):
        seg.add_line(y, [32 * k + 8 for k in range(512)], lambda i, x: 8)
    seg.filter = fiducial_filter((0, 0, 0, 0), 0x4000, 0x40, lead=0)
    case.add(seg)
    assert len(seg.states) == len(offsets) + 1
    assert all(abs(iex.sext(state.s[0], 32)) < ONE // 2 for state in seg.states)


# Fiducial loop

def fiducial_filter(q, r, min_m0, lead=None):
    """lead bounds the states of a map that is not held back, as if it were
    held back to that many lines ahead of its sweep."""
    def run(segment):
        state = segment.state0()
        filt = iex.Filter(state, q, r, min_m0, enabled=True)
        pixels = segment.pixels()
        states = [state.copy()]
        closes = []
        previous = None

        # Measurements reach the filter in the order in which their windows
        # close, by last line and then by last word
        def close(entry):
            wx, wy = iex.fiducial_window(state, entry & 0x3FF, entry >> 10)
            return iex.line_diff(wy + 7, segment.start_line), (wx + 7) >> 2

        # Sweeps and the entries taken, as the start state places them
        sweeps = []
        sweep = iex.first_sweep(segment.start_line) - 1
        for line in segment.lines:
            sweep = iex.next_sweep(sweep, iex.pos_sweep(state, line.y))
            sweeps.append(sweep)
        windows = [iex.fiducial_window(state, entry & 0x3FF, entry >> 10) for entry in segment.table]
        issued, skipped = iex.fiducial_schedule(windows, segment.start_line, pixel_lines(segment, sweeps))

        for entry in sorted((segment.table[i] for i in issued), key=close):
            xf, yf = entry & 0x3FF, entry >> 10
            wx, wy = iex.fiducial_window(filt.state, xf, yf)
            assert 0 <= wx and wx + 7 <= 1023
            assert close(entry) == (iex.line_diff(wy + 7, segment.start_line), (wx + 7) >> 2)

            # The window may be placed with any recent state, and must
            # measure the same centroid with each
            centroids = set()
            for older in states[-3:] + [filt.state]:
                ox, oy = iex.fiducial_window(older, xf, yf)
                m0, mx, my = iex.window_moments(pixels, ox, oy, segment.background)
                centroids.add((m0, ox * m0 + mx, oy * m0 + my))
            assert len(centroids) == 1, "bead at %d, %d is cut by its window" % (xf, yf)

            # Windows that close on one beat may reach the filter in either
            # order, so they must be the same window
            m0, mx, my = iex.window_moments(pixels, wx, wy, segment.background)
            if m0 >= min_m0:
                assert previous is None or previous[0] != close(entry) or previous[1] == entry
                previous = (close(entry), entry)
            if filt.measure(m0, mx, my, wx, wy, xf, yf):
                states.append(filt.state.copy())
                closes.append((wx + 7) << 12 | (wy + 7) & 0xFFF)

        # A map that is not held back may be transformed with any state, so
        # its records must not depend on it
        held = segment.lead if segment.lead is not None else lead
        if held is None:
            every = list(range(len(states)))
            candidates = [every for line in segment.lines for _ in line.beats()]
            segment.checks += final_checks(states[-1], filt, skipped)
            return states, candidates, closes

        # Beats of the line served by sweep n may use a state only after its
        # window closed (line c <= n + 1), and must use it once the map was
        # held back until line n - lead, two lines after the close
        candidates = []
        for line, sweep in zip(segment.lines, sweeps):
            low = max([0] + [k for k, c in enumerate(closes, start=1)
                             if iex.line_diff(sweep - held, (c & 0xFFF) + 2) >= 0])
            high = max([0] + [k for k, c in enumerate(closes, start=1)
                              if iex.line_diff(sweep + 1, c & 0xFFF) >= 0])
            candidates += [list(range(low, high + 1)) for _ in line.beats()]

        segment.checks += final_checks(states[-1], filt, skipped)
        return states, candidates, closes
    return run


def final_checks(final, filt, skipped):
    checks = [(0, TOP_REGS[name], 0xFFFFFFFF, value & 0xFFFFFFFF)
              for name, value in zip(("STATE_DX", "STATE_DY", "STATE_A", "STATE_B"), final.s)]
    return checks + [(0, TOP_REGS["STATE_REF"], 0xFFF, final.ref),
                     (0, TOP_REGS["UPDATES"], 0xFFFFFFFF, filt.rejected << 16 | filt.applied),
                     (0, TOP_REGS["FID_SKIPPED"], 0xFFFFFFFF, skipped)]


# Fiducial windows two at a time, with each pixel source 100 cycles behind
# the one before. The map is not held back, so it can be transformed with
# any state, and its records are made the same under every state.

def skewed_windows(case):
    seg = Segment(600, seed=0x5EED000C, shift=3)
    seg.background = 511
    seg.skew = 100
    truth = State(px(0.35), px(-0.25), yaw_a(0.2), SCALE_1_0002, ref=600)
    top_state(seg, px(0.15), px(-0.10), yaw_a(0.1), 0, ref=600)
    q = (ONE >> 10, ONE >> 10, ONE >> 12, ONE >> 12)
    seg.top.update({"Q_DX": q[0], "Q_DY": q[1], "Q_A": q[2], "Q_B": q[3], "KALMAN_EN": 1})

    # The second window of each pair opens while the first is still open.
    # Channel 1 is dim, so its row sums stay below 8,192, and one window
    # ends on the last pixel of its line.
    amplitude = (2000, 900, 1500, 2600)
    for y, x_first, x_second in ((610, 200, 700), (626, 1019, 400), (642, 820, 90)):
        seg.add_bead(x_first, y, truth, amplitude)
        seg.add_bead(x_second, y + 6, truth, amplitude)
    seg.table.append(((600 + 1000) & 0xFFF) << 10 | 512)
    seg.table_valid = True
    seg.top["FID_COUNT"] = len(seg.table)

    flat_lines(seg, range(601, 660))
    seg.filter = fiducial_filter(q, 0x4000, 0x40)
    case.add(seg)
    assert {v for e in seg.entries for record in e[4] for v in record} == {16000, iex.CODE_EMPTY}


def flat_lines(segment, lines):
    """Map lines of one cluster on a flat patch, which gives 16,000 under any state."""
    for line in range(lines[0] - 4, lines[-1] + 4):
        for x in range(509, 517):
            for channel in range(4):
                segment.beads[channel, line, x] = 1000
    for y in lines:
        segment.add_line(y, [16 * 512 + 2], spread)


# Two windows that close on one beat (a table entry given twice) and a third
# that closes on the next beat and is placed first, with the sources in step

def windows_in_step(case):
    seg = Segment(700, seed=0x5EED000D, shift=3)
    seg.background = 511
    truth = State(px(0.3), px(-0.2), yaw_a(0.2), 0, ref=700)
    top_state(seg, px(0.1), px(-0.1), 0, 0, ref=700)
    q = (ONE >> 10, ONE >> 10, ONE >> 12, ONE >> 12)
    seg.top.update({"Q_DX": q[0], "Q_DY": q[1], "Q_A": q[2], "Q_B": q[3], "KALMAN_EN": 1})
    for y in (712, 724):
        seg.add_bead(407, y, truth, (2000, 900, 1500, 2600))
        seg.add_bead(400, y, truth, (1000, 2500, 1800, 700))
        seg.table.append(seg.table[-1])
    seg.table.append(((700 + 1000) & 0xFFF) << 10 | 512)
    seg.table_valid = True
    seg.top["FID_COUNT"] = len(seg.table)
    flat_lines(seg, range(701, 736))
    seg.filter = fiducial_filter(q, 0x4000, 0x40)
    case.add(seg)
    assert {v for e in seg.entries for record in e[4] for v in record} == {16000, iex.CODE_EMPTY}


# Fiducial segments on a dark field: every pixel is zero but the beads, so
# every record is zero under any filter state and the map need not be held
# back. The map source stays ahead, so the map FIFO is full.

def dark_field(start, seed, beads):
    seg = Segment(start, seed=seed, shift=12)
    truth = State(px(0.35), px(-0.25), yaw_a(0.2), SCALE_1_0002, ref=start)
    top_state(seg, px(0.15), px(-0.10), yaw_a(0.1), 0, ref=start)
    q = (ONE >> 10, ONE >> 10, ONE >> 12, ONE >> 12)
    seg.top.update({"Q_DX": q[0], "Q_DY": q[1], "Q_A": q[2], "Q_B": q[3], "KALMAN_EN": 1})
    for yf in beads:
        seg.add_bead(100, yf, truth, (2400, 3000, 1800, 1200))
    seg.table_valid = True
    seg.top["FID_COUNT"] = len(seg.table)
    seg.filter = fiducial_filter(q, 0x4000, 0x40)
    return seg


def dark_line(segment, y, clusters):
    """A map line of clusters spread from x = 200 to 960, clear of the beads."""
    segment.add_line(y, [16 * 200 + 16 * 760 * k // clusters for k in range(clusters)], spread)


def dark_records(segment):
    return {v for e in segment.entries for record in e[4] for v in record} <= {0, iex.CODE_EMPTY}


# Map lines of 1 to 20 beats, with entries 20 lines apart so that one
# measurement is in flight at a time

def short_lines(case):
    beads = (812, 832, 852, 872)
    seg = dark_field(800, 0x5EED0011, beads)
    seg.table.append(((800 + 1000) & 0xFFF) << 10 | 512)
    seg.top["FID_COUNT"] = len(seg.table)
    for y in range(801, 892):
        dark_line(seg, y, 2 * (1 + (7 * y) % 20))
    case.add(seg)
    assert dark_records(seg) and len(seg.states) == len(beads) + 1


# Tables that wrap: after the last entry, entry 0 waits for the next pass

def table_wrap(case):
    seg = dark_field(900, 0x5EED0012, (920,))
    for y in range(901, 946):
        dark_line(seg, y, 16)
    case.add(seg)
    assert dark_records(seg) and len(seg.states) == 2

    beads = (1020, 1040, 1060)
    seg = dark_field(1000, 0x5EED0013, beads)
    for y in range(1001, 1086):
        dark_line(seg, y, 16)
    case.add(seg)
    assert dark_records(seg) and len(seg.states) == len(beads) + 1


# Windows whose last pixel the testbench places in the last cycles before
# the loop monitor's 12-bit time stamps wrap

def loop_wrap(case):
    beads = (1110, 1120, 1130)
    seg = dark_field(1100, 0x5EED0014, beads)
    seg.table.append(((1100 + 1000) & 0xFFF) << 10 | 512)
    seg.top["FID_COUNT"] = len(seg.table)
    seg.aim = [4064, 4070, 4076]
    for y in range(1101, 1151):
        dark_line(seg, y, 16)
    case.add(seg)
    assert dark_records(seg) and len(seg.states) == len(seg.aim) + 1


# Off-strip entries are judged when the scan reaches them. A table of one
# entry 17 lines ahead wraps back to it within the pass, and it must still
# be counted once.

def off_strip_entries(case):
    seg = dark_field(1200, 0x5EED0015, ())
    seg.table.append(1220 << 10 | 1021)
    seg.top["FID_COUNT"] = len(seg.table)
    for y in range(1201, 1246):
        dark_line(seg, y, 16)
    assert iex.fiducial_window(seg.state0(), 1021, 1220)[0] + 7 > 1023
    case.add(seg)
    assert dark_records(seg) and len(seg.states) == 1
    assert (0, TOP_REGS["FID_SKIPPED"], 0xFFFFFFFF, 1) in seg.checks

    seg = dark_field(1300, 0x5EED0016, (1320, 1360))
    seg.table.insert(1, 1340 << 10 | 2)
    seg.top["FID_COUNT"] = len(seg.table)
    for y in range(1301, 1381):
        dark_line(seg, y, 16)
    assert iex.fiducial_window(seg.state0(), 2, 1340)[0] < 0
    case.add(seg)
    assert dark_records(seg) and len(seg.states) == 3
    assert (0, TOP_REGS["FID_SKIPPED"], 0xFFFFFFFF, 1) in seg.checks


def fiducial():
    case = Case("fiducial")
    seg = Segment(200, seed=0x5EED0002, shift=3)
    seg.background = 511
    seg.lead = 2
    truth = State(px(0.40), px(-0.30), yaw_a(0.3), SCALE_1_0002, ref=200)
    top_state(seg, px(0.15), px(-0.10), yaw_a(0.15), px(0.2), ref=200)
    q = (ONE >> 10, ONE >> 10, ONE >> 12, ONE >> 12)
    seg.top.update({"Q_DX": q[0], "Q_DY": q[1], "Q_A": q[2], "Q_B": q[3], "KALMAN_EN": 1})

    # Six beads on row 210 and two on row 212 keep all eight window slots
    # open at once. Channel 1 is the brightest, so its row sums lie between
    # 16,384 and 24,575. The bead at x = 751 puts its window on a word
    # boundary, so that window ends on the second word of its last row.
    amplitude = (2400, 3000, 1800, 1200)
    for x in (150, 300, 450, 600, 751, 870):
        seg.add_bead(x, 210, truth, amplitude)
    for x in (225, 525):
        seg.add_bead(x, 212, truth, amplitude)
    for yf in (218, 226):
        seg.add_bead(150, yf, truth, amplitude)
        seg.add_bead(870, yf, truth, amplitude)
        if yf == 218:
            seg.table.append(221 << 10 | 1021)
    seg.table.append(((200 + 1000) & 0xFFF) << 10 | 512)
    seg.table_valid = True
    seg.top["FID_COUNT"] = len(seg.table)

    # The map ends at x = 860, so the last words of each sweep free nothing
    for y in range(201, 233):
        seg.add_line(y, lattice(range(215)), spread)
    seg.filter = fiducial_filter(q, 0x4000, 0x40)
    case.add(seg)
    skewed_windows(case)
    windows_in_step(case)
    short_lines(case)
    table_wrap(case)
    loop_wrap(case)
    off_strip_entries(case)
    return case


# Back-pressure, stalls and blanking; the map is sparse so it stays ahead

def stalls():
    case = Case("stalls")
    seg = Segment(300, seed=0x5EED0003)
    top_state(seg, px(0.5), px(-0.25), yaw_a(0.2), SCALE_1_0002, ref=306)
    for y in range(301, 313):
        seg.add_line(y, lattice(range(1, 256, 4)), spread)
    case.add(seg)

    # A dense map that the held-back output cannot keep up with, so the
    # sweeps fall behind and hold the gapped sources at their line starts
    seg = Segment(320, seed=0x5EED000E)
    top_state(seg, px(-0.25), px(0.125), yaw_a(-0.2), 0, ref=324)
    for y in range(321, 329):
        seg.add_line(y, lattice(range(256)), spread)
    case.add(seg)
    return case


# Strip edges, late lines, the 4,096-line wrap, and the R1 case

def edge_columns():
    columns = [0, 8, 12, 15, 16, 17, 24, 32, 40, 48, 63, 64]
    columns += [16 * 1020 + k for k in (0, 4, 8, 15)] + [16 * 1021 + k for k in (0, 4, 8, 12, 15)]
    columns += [16 * 1022 + k for k in (0, 8)] + [16 * 1023 + 15]
    columns += lattice(range(40, 250, 10))
    return sorted(columns)


def edges():
    case = Case("edges")

    # Across the wrap with yaw and scale, a late line, a skipped line and a
    # gap. The line after the gap starts inside the strip, so the first beat
    # placed on a later sweep has two clusters with pixels.
    seg = Segment(4086, seed=0x5EED0004)
    top_state(seg, px(0.25), px(0.3125), yaw_a(0.5), SCALE_1_0002, ref=4090)
    for y in list(range(4087, 4093)) + [4080] + list(range(4093, 4096)) + [1, 2, 5, 6, 7]:
        columns = edge_columns()
        if y == 5:
            columns = [x16 for x16 in columns if x16 >= 16]
        seg.add_line(y, columns, spread)
    case.add(seg)
    later = [i for i in range(1, len(seg.lines)) if iex.line_diff(seg.sweeps[i], seg.sweeps[i - 1]) > 1]
    assert later and all(not pixels_missing(seg, i) for i in later)

    # R1: dy = 0.45, A (100.0, 1000.70) then B (200.0, 1000.20)
    seg = Segment(997, seed=0x5EED0005)
    top_state(seg, dy=px(0.45), ref=1000)
    seg.add_line(998, lattice(range(0, 256, 8)), spread)
    seg.add_line(999, lattice(range(0, 256, 8)), spread)
    fractions = iter([11, 3])
    seg.add_line(1000, [1600, 3200], lambda i, x: next(fractions))
    seg.add_line(1001, lattice(range(1, 255)), lambda i, x: i % 16)
    case.add(seg)
    assert reserved_in(seg, 2, 2) == 0

    # Yaw drift: a lattice line at y' close to a line boundary, split near x = 500
    seg = Segment(1500, seed=0x5EED0006)
    top_state(seg, dy=px(0.4375 + 0.0012), a=yaw_a(0.1), ref=1503)
    for y in range(1501, 1505):
        seg.add_line(y, lattice(range(1, 255)), lambda i, x: 9)
    case.add(seg)
    assert reserved_in(seg, 0, 4) == 0

    # Map lines of one beat, all sent at once, with the output held off at
    # first. The first 24 have only empty slots and clusters off the strip,
    # which are issued without waiting for a sweep, so more line ends wait
    # for the merger than the line-end queue holds.
    seg = Segment(2200, seed=0x5EED000B)
    top_state(seg, px(0.125), px(0.25), ref=2210)
    seg.output_hold = 4000
    for y in range(2201, 2225):
        seg.add_line(y, [[], [0], [16 * 1022 + 8, 0]][y % 3], spread)
    for y in range(2225, 2249):
        seg.add_line(y, [64 * ((37 * y) % 250) + 20] + ([64 * 252 + 8] if y % 3 else []), spread)
    case.add(seg)
    assert all(len(line.beats()) == 1 for line in seg.lines)
    codes = {v for e in seg.entries if e[0] < 24 for record in e[4] for v in record}
    assert codes == {iex.CODE_RESERVED, iex.CODE_EMPTY}

    # Map lines for sweeps S+3 to S+13 whose last six are one beat of two
    # empty slots, with sixteen pixel lines a channel
    seg = Segment(2600, seed=0x5EED0015)
    top_state(seg, px(0.125), px(0.125), ref=2606)
    for y in range(2601, 2606):
        seg.add_line(y, lattice(range(8, 248, 8)), spread)
    for y in range(2606, 2612):
        seg.add_line(y, [])
    seg.extra_lines = 2
    case.add(seg)
    assert seg.sweeps == list(range(2603, 2614)) and pixel_lines(seg, seg.sweeps) == 16

    # X0_DX of 1,948.0 puts x = 100.0 on x' = -2,048.0, the code of an empty slot
    seg = Segment(2700, seed=0x5EED0016)
    top_state(seg, dx=0x79C00000, ref=2700)
    seg.add_line(2701, [1600, 1601], spread)
    case.add(seg)
    assert iex.transform(seg.state0(), 2701, 1600, 16 * 2701 + 3)[0] == 0x8001
    assert {v for e in seg.entries for record in e[4] for v in record} == {iex.CODE_RESERVED}
    return case


# Registration changes: two map lines on one sweep, a change inside a map
# line, and a long run far from the reference line

def registration():
    case = Case("registration")

    seg = Segment(500, seed=0x5EED0007)
    start = State(px(0.5), px(0.25), 0, 0, ref=505)
    top_state(seg, *start.s, ref=505)
    for y in range(501, 511):
        seg.add_line(y, lattice(range(4, 252)), spread)
    falling = State(px(0.5), px(-1.0), 0, 0, ref=505)
    shifted = State(px(-7.5), px(-1.0), 0, 0, ref=505)
    seg.actions = [Action(3, 0, load_state(falling), falling, drain=True, settle=600),
                   Action(6, 100, load_state(shifted), shifted, drain=False)]
    case.add(seg)
    assert seg.sweeps[3] == seg.sweeps[2] + 1 and iex.pos_sweep(falling, 504) == seg.sweeps[2]

    seg = Segment(1200, seed=0x5EED0008)
    top_state(seg, px(0.125), px(-0.0625), yaw_a(0.5), SCALE_1_0002, ref=1200 - 1900)
    for y in range(1201, 1225):
        seg.add_line(y, lattice(range(2, 254, 4)), spread)
    case.add(seg)
    return case


# Every interpolation phase, empty slots, and four different channels

def aim_phases(segment, state, y, sweep, covered):
    """Cluster positions of one map line, picked to reach phases not yet covered."""
    x16_list, fractions = [], []
    for k in range(256):
        choice = None
        for frac in range(16):
            xi, yi = iex.transform(state, y, 64 * k, 16 * y + frac)
            u = iex.sweep_rows_phase(yi, sweep)
            for offset in range(64):
                if (((xi + offset) & 15), u) not in covered and 0 <= u < 48:
                    choice = (offset, frac)
                    break
            if choice:
                break
        offset, frac = choice or ((5 * k + y) % 64, (3 * k + y) % 16)
        xi, yi = iex.transform(state, y, 64 * k + offset, 16 * y + frac)
        xs, u = iex.sext(xi, 16), iex.sweep_rows_phase(yi, sweep)
        if 0 <= u < 48 and 1 <= xs >> 4 <= 1021:
            covered.add((xs & 15, u))
        x16_list.append(64 * k + offset)
        fractions.append(frac)
    return x16_list, fractions


def phases():
    case = Case("phases")
    seg = Segment(700, seed=0x5EED0009)
    top_state(seg, px(0.0625), px(0.4375), yaw_a(2.0), px(64), ref=708)
    state = seg.state0()

    # Two map lines of one nominal line share a sweep, so the second takes
    # the outer phases; the line after it is skipped to catch up
    covered = set()
    sweep = iex.first_sweep(seg.start_line) - 1
    y = 701
    while y < 725:
        for copy in range(2 if y % 3 == 0 else 1):
            sweep = iex.next_sweep(sweep, iex.pos_sweep(state, y))
            x16, fractions = aim_phases(seg, state, y, sweep, covered)
            if copy:
                x16, fractions = x16[::3], fractions[::3]
            seg.add_line(y, x16, lambda i, x, f=fractions: f[i])
        if y == 705:
            seg.add_line(y, [])
            sweep = iex.next_sweep(sweep, iex.pos_sweep(state, y))
        if y == 709:
            seg.add_line(y, x16[:7], lambda i, x, f=fractions: f[i])
            sweep = iex.next_sweep(sweep, iex.pos_sweep(state, y))
        y += 2 if y % 3 == 0 else 1
    case.add(seg)

    covered = set()
    for line, sweep in zip(seg.lines, seg.sweeps):
        for slot in line.slots:
            xi, yi = iex.transform(state, line.y, slot[1], slot[2])
            xs, u = iex.sext(xi, 16), iex.sweep_rows_phase(yi, sweep)
            if 0 <= u < 48 and 1 <= xs >> 4 <= 1021:
                covered.add((xs & 15, u))
    missing = sorted({u for u in range(48) for f in range(16) if (f, u) not in covered})
    assert not missing, "phases not covered: u in %s" % missing
    return case


# Configuration ring: a short stream for the table and reset checks

def ring():
    case = Case("ring")
    seg = Segment(40, seed=0x5EED000A)
    top_state(seg, px(0.25), px(0.125), ref=44)
    for y in range(41, 47):
        seg.add_line(y, lattice(range(3, 256, 16)), spread)
    case.add(seg)
    return case


# A short stream ahead of the ring crossings, run with a slow core clock

def crossing():
    case = Case("crossing")
    seg = Segment(3600, seed=0x5EED000F)
    top_state(seg, px(-0.125), px(0.25), ref=3604)
    for y in range(3601, 3605):
        seg.add_line(y, lattice(range(5, 256, 16)), spread)
    case.add(seg)
    return case


# Resets: one segment per reset, each with its own start line and state

def resets():
    case = Case("resets")
    plans = [(900, State(px(0.375), px(0.25), yaw_a(0.2), 0, ref=905)),
             (1700, State(px(-0.5), px(-0.1875), 0, SCALE_1_0002, ref=1710)),
             (0, State(ref=0)),
             (2500, State(px(0.25), px(0.0625), yaw_a(-0.3), 0, ref=2504)),
             (3000, State(px(0.125), px(0.3125), 0, 0, ref=3003))]
    for number, (start, state) in enumerate(plans):
        seg = Segment(start, seed=0x5EED0010 + number)
        if start:
            top_state(seg, *state.s, ref=state.ref)
        for y in range(start + 1, start + 9):
            seg.add_line(y, lattice(range(number, 256, 8)), spread)
        if number >= 3:
            truth = State(px(0.25), px(0.0625), yaw_a(-0.3), 0, ref=state.ref)
            for yf in (start + 4, start + 7):
                seg.add_bead(300, yf, truth, (1000, 1000, 1000, 1000))
            seg.table.append(((start + 1000) & 0xFFF) << 10 | 512)
            seg.top["FID_COUNT"] = len(seg.table)
            seg.top["MIN_M0"] = 0x40
            seg.background = 0
            if number == 3:
                # Measurements are rejected (KALMAN_EN is 0) but counted
                seg.table_valid = True
                seg.checks += [(0, TOP_REGS["STATUS"], 0x2, 0x2),
                               (0, TOP_REGS["UPDATES"], 0xFFFF0000, 0, True)]
            else:
                # The table was lost with the reset and is not written again
                seg.start_writes = lambda: []
                seg.checks += [(0, TOP_REGS["STATUS"], 0x2, 0x0),
                               (0, TOP_REGS["UPDATES"], 0xFFFFFFFF, 0),
                               (0, TOP_REGS["FID_SKIPPED"], 0xFFFFFFFF, 0)]
        case.add(seg)
    return case


# The start state after a core reset, with the ports open from the first
# ready cycle. With START_LINE = 0 the first map line on nominal line 1 or 0
# is served by the first sweep, so its first beats enter right after the
# filter's load. X0_DX of -5.3 pixels pushes the clusters near the west edge
# off the strip, and the all-zero state would give them intensities.

def start_state():
    case = Case("start_state")
    west = [0, 8, 16, 32, 48, 64, 80, 88, 96, 100, 104, 112]
    for number, first in enumerate((1, 0, 1)):
        seg = Segment(0, seed=0x5EED0018 + number)
        top_state(seg, px(-5.3))
        seg.add_line(first, west + lattice(range(2, 256, 4)), spread)
        for y in range(first + 1, first + 4):
            seg.add_line(y, lattice(range(number, 256, 8)), spread)
        case.add(seg)
        assert seg.sweeps[0] == iex.first_sweep(0) and seg.top["X0_DX"] & 0xFFFFFFFF == 0xFFAB3333
        assert all(e[1] == 0 for e in seg.entries)

        # The first beats differ under the all-zero state
        zero, start = State(), seg.state0()
        line = seg.lines[0]
        codes = []
        for state in (zero, start):
            positions = [iex.transform(state, line.y, slot[1], slot[2]) for slot in line.slots[:20]]
            codes.append([iex.intensity(seg.pixels(), 0, xi, yi, seg.sweeps[0]) for xi, yi in positions])
        x6 = west.index(96)
        assert codes[1][x6] == iex.CODE_RESERVED and codes[0][x6] != iex.CODE_RESERVED
        assert all(a != b for a, b in zip(codes[0][x6:], codes[1][x6:]))
    return case


RUNS = [workload, fiducial, stalls, edges, registration, phases, ring, resets, crossing, start_state]


def main(names):
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        case = run()
        case.write()
        print("%-13s %2d segments %6d map beats %6d expected" %
              (case.name, len(case.segments), len(case.map), len(case.exp)))


if __name__ == "__main__":
    main(sys.argv[1:])

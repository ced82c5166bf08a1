"""Bit-exact reference model of Filbert-IEX."""

from kernels import KX, KY

MASK32 = (1 << 32) - 1
EMPTY_X = 0x8000
CODE_EMPTY = 0xFFFE
CODE_RESERVED = 0xFFFF


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def s32(value):
    return sext(value, 32)


def mul(a, b):
    return s32((a * b + (1 << 19)) >> 20)


def smul(v, k):
    return s32((v * k + (1 << 14)) >> 15)


def recip(s):
    return min((1 << 40) // s, (1 << 31) - 1)


def line_diff(a, b):
    """Signed difference a - b of two line indices modulo 4,096."""
    return sext(a - b, 12)


# Procedural pixels, computed the same way in the testbench

def pixel_hash(channel, line, x, seed):
    h = seed ^ (x * 0x9E3779B1) ^ (line * 0x85EBCA77) ^ (channel * 0xC2B2AE3D)
    h &= MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


class Pixels:
    def __init__(self, seed, shift, beads=None):
        self.seed = seed
        self.shift = shift
        self.beads = beads or {}

    def __call__(self, channel, line, x):
        bead = self.beads.get((channel, line & 0xFFF, x))
        if bead is not None:
            return bead
        return (pixel_hash(channel, line & 0xFFF, x, self.seed) >> 20) >> self.shift


# Filter state

class State:
    def __init__(self, dx=0, dy=0, a=0, b=0, ref=0, p_diag=(1 << 20,) * 4):
        self.s = [s32(dx), s32(dy), s32(a), s32(b)]
        self.ref = ref & 0xFFF
        self.p = {(i, j): 0 for i in range(4) for j in range(i, 4)}
        for i in range(4):
            self.p[i, i] = s32(p_diag[i])

    def copy(self):
        other = State()
        other.s = list(self.s)
        other.ref = self.ref
        other.p = dict(self.p)
        return other

    def cov(self, i, j):
        return self.p[min(i, j), max(i, j)]

    def key(self):
        return tuple(self.s) + (self.ref,)


def fold(state, d):
    d16 = sext(16 * d, 16)

    def g(v):
        return smul(v, d16)

    dx, dy, a, b = state.s
    state.s[0] = s32(dx - g(a))
    state.s[1] = s32(dy + g(b))

    t = [[state.cov(i, j) for j in range(4)] for i in range(4)]
    for j in range(4):
        t[0][j] = s32(state.cov(0, j) - g(state.cov(2, j)))
        t[1][j] = s32(state.cov(1, j) + g(state.cov(3, j)))
    for i in range(4):
        for j in range(i, 4):
            state.p[i, j] = t[i][j]
    state.p[0, 0] = s32(t[0][0] - g(t[0][2]))
    state.p[0, 1] = s32(t[0][1] + g(t[0][3]))
    state.p[1, 1] = s32(t[1][1] + g(t[1][3]))
    state.ref = (state.ref + d) & 0xFFF


def scalar_update(state, u, s, nu):
    if s <= 0:
        return
    inv = recip(s)
    gain = [mul(u[i], inv) for i in range(4)]
    for i in range(4):
        state.s[i] = s32(state.s[i] + mul(gain[i], nu))
    for i in range(4):
        for j in range(i, 4):
            state.p[i, j] = s32(state.p[i, j] - mul(gain[i], u[j]))


class Filter:
    """Kalman filter with its measurement counters."""

    def __init__(self, state, q=(0, 0, 0, 0), r=0x4000, min_m0=0x40, enabled=True):
        self.state = state
        self.q = q
        self.r = r
        self.min_m0 = min_m0
        self.enabled = enabled
        self.applied = 0
        self.rejected = 0

    def measure(self, m0, mx, my, wx, wy, xf, yf):
        if m0 == 0 or m0 < self.min_m0 or not self.enabled:
            self.rejected = min(self.rejected + 1, 0xFFFF)
            return False
        st = self.state
        cx = s32(wx * (1 << 20) + (mx << 20) // m0)
        cy = s32(wy * (1 << 20) + (my << 20) // m0)
        fold(st, sext(yf - st.ref, 12))
        st.ref = yf & 0xFFF
        for i in range(4):
            st.p[i, i] = s32(st.p[i, i] + self.q[i])

        # x then y, each a scalar update
        nu = s32(cx - (xf * (1 << 20) + st.s[0]))
        u = [st.cov(i, 0) for i in range(4)]
        scalar_update(st, u, s32(u[0] + self.r), nu)

        h16 = 16 * xf - 8192
        nu = s32(cy - (yf * (1 << 20) + st.s[1] + smul(st.s[2], h16)))
        u = [s32(st.cov(i, 1) + smul(st.cov(i, 2), h16)) for i in range(4)]
        scalar_update(st, u, s32(u[1] + smul(u[2], h16) + self.r), nu)

        self.applied = min(self.applied + 1, 0xFFFF)
        return True


# Transform of map positions

def line_offsets(state, y_line):
    dx, dy, a, b = state.s
    d16 = sext(16 * (y_line - state.ref), 16)
    return s32(dx - smul(a, d16)), s32(dy + smul(b, d16))


def transform(state, y_line, x16, y16):
    """Image position (x', y') of one map position, both 16-bit 12.4."""
    dxt, dyt = line_offsets(state, y_line)
    a, b = state.s[2], state.s[3]
    d16 = sext(y16 - 16 * y_line, 16)
    h16 = x16 - 8192
    xq = s32(x16 * (1 << 16) + dxt - smul(a, d16))
    yq = s32(y16 * (1 << 16) + dyt + smul(a, h16) + smul(b, d16))
    x_image = (xq >> 16) & 0xFFFF

    # 0x8000 marks an empty slot at the partition, so a cluster that lands on
    # -2,048.0 goes out as 0x8001, which is off the strip as well
    if x_image == EMPTY_X:
        x_image += 1
    return x_image, (yq >> 16) & 0xFFFF


def pos_sweep(state, y_line):
    _, y_ref = transform(state, y_line, 8192, 16 * y_line + 8)
    return ((sext(y_ref, 16) >> 4) + 2) & 0xFFF


def fiducial_window(state, xf, yf):
    dx, dy, a, b = state.s
    d16 = sext(16 * (yf - state.ref), 16)
    h16 = 16 * xf - 8192
    xq = s32(xf * (1 << 20) + dx - smul(a, d16))
    yq = s32(yf * (1 << 20) + dy + smul(a, h16) + smul(b, d16))
    return (xq >> 20) - 3, ((yq >> 20) - 3) & 0xFFF


def fiducial_schedule(windows, start_line, lines):
    """Table entries issued, and the count skipped, while the line count of
    the most advanced channel runs from start_line to start_line + lines.
    windows[i] is the (wx, wy) of entry i. A free slot is taken as always
    there. After the last entry the scheduler wraps to entry 0, which belongs
    to the next pass: it first waits for the scan to pass its window, unless
    it is already behind, and then for the window to be ahead again."""
    issued = []
    skipped = 0
    head = 0
    wait_behind = wait_ahead = False
    for step in range(lines + 1):
        line = (start_line + step) & 0xFFF
        while True:
            wx, wy = windows[head]
            e = (wy - line) & 0xFFF
            if wait_behind:
                if e < 2048:
                    break
                wait_behind = False
                wait_ahead = True
            if wait_ahead:
                if e >= 2048:
                    break
                wait_ahead = False

            # An off-strip window waits like any other and is skipped only
            # when the scan reaches it
            off_strip = wx < 0 or wx + 7 > 1023
            late = e == 0 or e >= 2048
            if late or e <= 2 and off_strip:
                skipped += 1
            elif e <= 2:
                issued.append(head)
            else:
                break

            head += 1
            if head == len(windows):
                head = 0
                e = (windows[0][1] - line) & 0xFFF
                wait_behind = e <= 2
                wait_ahead = e >= 2048
    return issued, skipped


def window_moments(pixels, wx, wy, background):
    """Moments of one window summed over the four channels."""
    m0 = mx = my = 0
    for channel in range(4):
        for row in range(8):
            for col in range(8):
                v = max(pixels(channel, wy + row, wx + col) - background, 0)
                m0 += v
                mx += v * col
                my += v * row
    return m0, mx, my


# Channel: sweep choice and interpolation

def sweep_rows_phase(y_image, sweep):
    return sext(y_image - 16 * ((sweep - 3) & 0xFFF), 16)


def intensity(pixels, channel, x_image, y_image, sweep):
    if x_image == EMPTY_X:
        return CODE_EMPTY
    xs = sext(x_image, 16)
    ix, fx = xs >> 4, xs & 15
    if ix - 1 < 0 or ix + 2 > 1023:
        return CODE_RESERVED
    u = sweep_rows_phase(y_image, sweep)
    if not 0 <= u < 48:
        return CODE_RESERVED

    first_row = sweep - 3
    h = 0
    for c in range(4):
        v = sum(KY[u][r] * pixels(channel, first_row + r, ix - 1 + c) for r in range(4))
        h += KX[fx][c] * ((v + 8) >> 4)
    return min(max((h + 128) >> 8, 0), 0xFFFD)


def next_sweep(previous, wanted):
    """Sweep that serves a map line, given the sweep of the line before it."""
    if line_diff(wanted, previous) > 0:
        return wanted & 0xFFF
    return (previous + 1) & 0xFFF


def first_sweep(start_line):
    return (start_line + 3) & 0xFFF

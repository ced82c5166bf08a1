"""Checks of the reference model against the specification's own figures."""

import os
import re
import unittest

import iex
from iex import State, mul, smul, recip, transform, pos_sweep
from kernels import KX, KY
from cases import px, yaw_a

PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "plan.rst")
ONE = 1 << 20


def printed_kernels():
    with open(PLAN) as plan:
        text = plan.read()
    table = text[text.index("Kernel weights"):]
    table = table[:table.index("model/kernels.py")]
    rows = re.findall(r"\* - (\d+)\s+- ([-\d, ]+)\s+- ([-\d, ]+)\s+- ([-\d, ]+)", table)
    return {int(r[0]): [[int(v) for v in col.split(",")] for col in r[1:]] for r in rows}


class Flat:
    """An image of one value everywhere."""

    def __init__(self, value):
        self.value = value

    def __call__(self, channel, line, x):
        return self.value


class Kernels(unittest.TestCase):
    def test_printed_table(self):
        printed = printed_kernels()
        self.assertEqual(sorted(printed), list(range(16)))
        for phase, (kx, ky_low, ky_high) in printed.items():
            self.assertEqual(KX[phase], kx)
            self.assertEqual(KY[16 + phase], kx)
            self.assertEqual(KY[phase], ky_low)
            self.assertEqual(KY[32 + phase], ky_high)

    def test_rows_sum(self):
        for row in KX + KY:
            self.assertEqual(sum(row), 256)


class Arithmetic(unittest.TestCase):
    def test_products(self):
        self.assertEqual(mul(ONE, ONE), ONE)
        self.assertEqual(mul(-1, 1), 0)
        self.assertEqual(mul(-ONE, 3 * ONE), -3 * ONE)
        self.assertEqual(mul(1 << 30, 1 << 30), 0)
        self.assertEqual(smul(ONE, 16), 512)
        self.assertEqual(smul(-ONE, 16), -512)
        self.assertEqual(smul(2048 * ONE, -32768), iex.s32(-2048 * ONE))

    def test_recip(self):
        self.assertEqual(recip(ONE), ONE)
        self.assertEqual(recip(1), (1 << 31) - 1)
        self.assertEqual(recip(3 * ONE), (1 << 40) // (3 * ONE))


class Transform(unittest.TestCase):
    def test_r1_case(self):
        state = State(dy=px(0.45), ref=1000)
        xa, ya = transform(state, 1000, 1600, 16 * 1000 + 11)
        xb, yb = transform(state, 1000, 3200, 16 * 1000 + 3)
        self.assertEqual((ya >> 4, yb >> 4), (1001, 1000))
        sweep = pos_sweep(state, 1000)
        self.assertEqual(sweep, 1002)
        for y in (ya, yb):
            self.assertTrue(0 <= iex.sweep_rows_phase(y, sweep) < 48)

    def test_wrap_does_not_step(self):
        # R6: yaw 0.5 mrad and scale 1.0002 across line 4,095 to 0
        state = State(px(0.25), px(0.3), yaw_a(0.5), px(2048 * 2e-4), ref=4090)
        for x16 in (0, 8192, 16383):
            x_before, y_before = transform(state, 4095, x16, 16 * 4095 + 8)
            x_after, y_after = transform(state, 0, x16, 8)
            self.assertLessEqual(abs(iex.sext(x_after - x_before, 16)), 1)
            self.assertLessEqual(abs(iex.sext(y_after - y_before, 16) - 16), 1)
        self.assertEqual(pos_sweep(state, 0), (pos_sweep(state, 4095) + 1) & 0xFFF)

    def test_empty_slot(self):
        self.assertEqual(iex.intensity(Flat(100), 0, iex.EMPTY_X, 0, 10), iex.CODE_EMPTY)

    def test_cluster_on_the_empty_code(self):
        # X0_DX = 1,948.0 puts x = 100.0 on -2,048.0
        state = State(0x79C00000, ref=10)
        x_first, y_first = transform(state, 10, 1600, 16 * 10 + 8)
        x_second, _ = transform(state, 10, 1601, 16 * 10 + 8)
        self.assertEqual((x_first, x_second), (0x8001, 0x8001))
        self.assertEqual(iex.intensity(Flat(100), 0, x_first, y_first, 12), iex.CODE_RESERVED)


class Fold(unittest.TestCase):
    def test_fold_keeps_positions(self):
        state = State(px(1.3), px(-0.7), yaw_a(0.8), px(0.5), ref=1000)
        before = [transform(state, y, x16, 16 * y + 5) for y in (900, 1010, 1500) for x16 in (0, 9000)]
        for d in (-37, 5, 600):
            moved = state.copy()
            iex.fold(moved, d)
            self.assertEqual(moved.ref, (1000 + d) & 0xFFF)
            after = [transform(moved, y, x16, 16 * y + 5) for y in (900, 1010, 1500) for x16 in (0, 9000)]
            for (xb, yb), (xa, ya) in zip(before, after):
                self.assertLessEqual(abs(iex.sext(xa - xb, 16)), 1)
                self.assertLessEqual(abs(iex.sext(ya - yb, 16)), 1)

    def test_fold_carries_covariance(self):
        state = State(ref=0)
        iex.fold(state, 100)
        # P' = F P F^T with F[0][2] = -100/2048 and P = I
        self.assertAlmostEqual(state.cov(0, 0) / ONE, 1 + (100 / 2048) ** 2, places=4)
        self.assertAlmostEqual(state.cov(0, 2) / ONE, -100 / 2048, places=4)
        self.assertAlmostEqual(state.cov(1, 3) / ONE, 100 / 2048, places=4)


class Filter(unittest.TestCase):
    def test_converges_on_exact_measurements(self):
        truth = (0.6, -0.4, 0.0)
        filt = iex.Filter(State(ref=100), q=(0, 0, 0, 0))
        for step, xf in enumerate((200, 800, 300, 700, 250, 750)):
            yf = 110 + 4 * step
            cx = xf + truth[0]
            cy = yf + truth[1] + truth[2] * (xf - 512) / 2048
            m0 = 4096
            wx, wy = int(cx) - 3, int(cy) - 3
            self.assertTrue(filt.measure(m0, round((cx - wx) * m0), round((cy - wy) * m0), wx, wy, xf, yf))
        self.assertAlmostEqual(filt.state.s[0] / ONE, truth[0], delta=0.02)
        self.assertAlmostEqual(filt.state.s[1] / ONE, truth[1], delta=0.02)
        self.assertEqual(filt.applied, 6)

    def test_rejects(self):
        state = State(px(0.1), ref=5)
        filt = iex.Filter(state, min_m0=0x40)
        self.assertFalse(filt.measure(0x3F, 0, 0, 10, 10, 13, 13))
        filt.enabled = False
        self.assertFalse(filt.measure(0x400, 0, 0, 10, 10, 13, 13))
        filt.enabled = True
        filt.min_m0 = 0
        self.assertFalse(filt.measure(0, 0, 0, 10, 10, 13, 13))
        self.assertEqual((filt.applied, filt.rejected), (0, 3))
        self.assertEqual(state.key(), (px(0.1), 0, 0, 0, 5))


class Schedule(unittest.TestCase):
    def test_entries_in_turn(self):
        windows = [(1018, 150), (97, 90), (97, 160)]
        self.assertEqual(iex.fiducial_schedule(windows, 100, 100), ([2], 2))

    def test_off_strip_judged_when_reached(self):
        self.assertEqual(iex.fiducial_schedule([(1018, 120)], 100, 0), ([], 0))
        self.assertEqual(iex.fiducial_schedule([(1018, 120)], 100, 100), ([], 1))
        self.assertEqual(iex.fiducial_schedule([(1018, 120)], 100, 4096 + 30), ([], 2))
        windows = [(97, 110), (-1, 130), (97, 150)]
        self.assertEqual(iex.fiducial_schedule(windows, 100, 100), ([0, 2], 1))

    def test_wrap_waits_for_the_next_pass(self):
        self.assertEqual(iex.fiducial_schedule([(97, 117)], 100, 300), ([0], 0))
        self.assertEqual(iex.fiducial_schedule([(97, 117)], 100, 4096 + 30), ([0, 0], 0))
        windows = [(97, 117), (97, 137), (97, 157)]
        self.assertEqual(iex.fiducial_schedule(windows, 100, 200), ([0, 1, 2], 0))
        self.assertEqual(iex.fiducial_schedule(windows, 100, 4096 + 60), ([0, 1, 2] * 2, 0))


class Channel(unittest.TestCase):
    def test_flat_image_every_phase(self):
        for u in range(48):
            for fx in range(16):
                y = 16 * 97 + u
                self.assertEqual(iex.intensity(Flat(1000), 1, 16 * 500 + fx, y, 100), 16000)

    def test_reserved(self):
        flat = Flat(7)
        self.assertEqual(iex.intensity(flat, 0, 15, 16 * 98, 100), iex.CODE_RESERVED)
        self.assertEqual(iex.intensity(flat, 0, 16, 16 * 98, 100), 112)
        self.assertEqual(iex.intensity(flat, 0, 16 * 1021 + 15, 16 * 98, 100), 112)
        self.assertEqual(iex.intensity(flat, 0, 16 * 1022, 16 * 98, 100), iex.CODE_RESERVED)
        self.assertEqual(iex.intensity(flat, 0, 16 * 500, 16 * 97 - 1, 100), iex.CODE_RESERVED)
        self.assertEqual(iex.intensity(flat, 0, 16 * 500, 16 * 100, 100), iex.CODE_RESERVED)

    def test_clamp(self):
        self.assertEqual(iex.intensity(Flat(4095), 0, 16 * 500 + 3, 16 * 97 + 5, 100), 65520)

    def test_sweep_choice(self):
        self.assertEqual(iex.next_sweep(10, 12), 12)
        self.assertEqual(iex.next_sweep(10, 10), 11)
        self.assertEqual(iex.next_sweep(10, 3), 11)
        self.assertEqual(iex.next_sweep(4095, 1), 1)
        self.assertEqual(iex.next_sweep(4095, 4094), 0)
        self.assertEqual(iex.first_sweep(4094), 1)


if __name__ == "__main__":
    unittest.main()

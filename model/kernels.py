"""Interpolation kernels of the gather lanes, in 1/256 steps."""

from fractions import Fraction


def catmull_rom(t):
    return [
        (-t**3 + 2 * t**2 - t) / 2,
        (3 * t**3 - 5 * t**2 + 2) / 2,
        (-3 * t**3 + 4 * t**2 + t) / 2,
        (t**3 - t**2) / 2,
    ]


def lagrange(t):
    return [
        (t - 1) * (t - 2) * (t - 3) / -6,
        t * (t - 2) * (t - 3) / 2,
        t * (t - 1) * (t - 3) / -2,
        t * (t - 1) * (t - 2) / 6,
    ]


def round_away(value):
    half = Fraction(1, 2)
    if value >= 0:
        return int(value + half)
    return -int(-value + half)


def quantize(weights):
    taps = [round_away(256 * w) for w in weights]

    # The rounding remainder goes to the largest weight, so every row sums to 256
    largest = max(range(4), key=lambda i: weights[i])
    taps[largest] += 256 - sum(taps)
    return taps


def kx_table():
    return [quantize(catmull_rom(Fraction(phase, 16))) for phase in range(16)]


def ky_table():
    table = []
    for u in range(48):
        if 16 <= u < 32:
            table.append(quantize(catmull_rom(Fraction(u - 16, 16))))
        else:
            table.append(quantize(lagrange(Fraction(u, 16))))
    return table


KX = kx_table()
KY = ky_table()


if __name__ == "__main__":
    for phase in range(16):
        print(phase, KX[phase], KY[phase], KY[32 + phase])

"""Synthetic angiography frames and Hessian kernels for HYDRA-SME tests."""

import math
import random

PIXEL_MAX = 16383


def derivative_kernels(sigma, peak=120):
    """Return the 13 Q1.7 coefficients of second-derivative-of-Gaussian kernels.

    The Dxx kernel is made zero-sum over the 5 x 5 window so that a flat background
    gives no response; k00, which appears once in the window, absorbs the rounding.
    """
    def gauss(a, b):
        return math.exp(-(a * a + b * b) / (2 * sigma * sigma))

    def repeats(offset):
        return 1 if offset == 0 else 2

    second = {(a, b): (a * a / sigma ** 4 - 1 / sigma ** 2) * gauss(a, b)
              for b in range(3) for a in range(3)}
    mixed = {(a, b): (a * b / sigma ** 4) * gauss(a, b) for b in (1, 2) for a in (1, 2)}
    total = sum(repeats(a) * repeats(b) * value for (a, b), value in second.items())
    second = {key: value - total / 25 for key, value in second.items()}
    gain = peak / abs(second[(0, 0)])

    k = {key: round(value * gain) for key, value in second.items()}
    k[(0, 0)] -= sum(repeats(a) * repeats(b) * value for (a, b), value in k.items())
    m = {key: round(value * gain) for key, value in mixed.items()}
    coefficients = [k[(a, b)] for b in range(3) for a in range(3)]
    coefficients += [m[(1, 1)], m[(2, 1)], m[(1, 2)], m[(2, 2)]]
    for value in coefficients:
        if not -128 <= value <= 127:
            raise ValueError("kernel coefficient outside Q1.7")
    return tuple(coefficients)


# k00 k10 k20 k01 k11 k21 k02 k12 k22 m11 m21 m12 m22, sigma 1.2 pixels of each scale
KERNEL_FULL = (-118, -20, 65, -82, -11, 48, -24, 1, 22, 44, 31, 31, 22)
KERNEL_HALF = KERNEL_FULL

NORM_SHIFT_FULL = 6
NORM_SHIFT_HALF = 6
DEMO_THRESHOLD = 20000


class Scene:
    """A frame under construction, held as floating-point intensities."""

    def __init__(self, width, height, level=0.0):
        self.width = width
        self.height = height
        self.rows = [[float(level)] * width for _ in range(height)]

    def add_background(self, level, gradient_x=0.0, gradient_y=0.0):
        for y, row in enumerate(self.rows):
            offset = level + gradient_y * y
            for x in range(self.width):
                row[x] += offset + gradient_x * x
        return self

    def add_noise(self, sigma, seed):
        generator = random.Random(seed)
        for row in self.rows:
            for x in range(self.width):
                row[x] += generator.gauss(0.0, sigma)
        return self

    def add_marker(self, x, y, contrast, sigma):
        """Add a Gaussian spot at sub-pixel (x, y); a negative contrast makes it dark."""
        reach = int(math.ceil(4 * sigma))
        for row_index in range(max(0, int(y) - reach), min(self.height, int(y) + reach + 2)):
            row = self.rows[row_index]
            for column in range(max(0, int(x) - reach), min(self.width, int(x) + reach + 2)):
                distance2 = (column - x) ** 2 + (row_index - y) ** 2
                row[column] += contrast * math.exp(-distance2 / (2 * sigma * sigma))
        return self

    def add_wire(self, x0, y0, x1, y1, contrast, sigma):
        """Add a straight line segment with a Gaussian cross-section."""
        length2 = (x1 - x0) ** 2 + (y1 - y0) ** 2
        reach = 4 * sigma
        low_x = max(0, int(min(x0, x1) - reach))
        high_x = min(self.width, int(max(x0, x1) + reach) + 2)
        low_y = max(0, int(min(y0, y1) - reach))
        high_y = min(self.height, int(max(y0, y1) + reach) + 2)
        for y in range(low_y, high_y):
            row = self.rows[y]
            for x in range(low_x, high_x):
                if length2 == 0:
                    t = 0.0
                else:
                    t = ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length2
                    t = min(1.0, max(0.0, t))
                distance2 = (x - x0 - t * (x1 - x0)) ** 2 + (y - y0 - t * (y1 - y0)) ** 2
                row[x] += contrast * math.exp(-distance2 / (2 * sigma * sigma))
        return self

    def fill(self, x0, y0, x1, y1, value=PIXEL_MAX):
        """Set the pixels x0 <= x < x1, y0 <= y < y1 to one value, full scale by default."""
        for y in range(max(0, y0), min(self.height, y1)):
            row = self.rows[y]
            for x in range(max(0, x0), min(self.width, x1)):
                row[x] = float(value)
        return self

    def frame(self, upper_bits=0):
        """Return the frame as rows of 16-bit words; upper_bits fills tdata[15:14]."""
        top = (upper_bits & 3) << 14
        return [[top | min(PIXEL_MAX, max(0, int(round(value)))) for value in row]
                for row in self.rows]


def demo_frame(width=256, height=256, seed=1):
    scene = Scene(width, height)
    scene.add_background(3000.0, gradient_x=2.0, gradient_y=-1.5)
    scene.add_noise(20.0, seed)
    scene.add_marker(100.3, 120.6, 1500.0, 1.2)
    scene.add_marker(150.8, 131.2, 1500.0, 1.2)
    return scene.frame()

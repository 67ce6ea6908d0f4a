"""Bit-exact line-level reference model of the surface imager."""

import math

LINE_LENGTH_MIN = 16
LINE_LENGTH_MAX = 2048

FLAG_ROTATION = 1 << 0
FLAG_SHORT = 1 << 1
FLAG_LONG = 1 << 2
FLAG_OVERRUN = 1 << 3
FLAG_REFUSED = 1 << 4
FLAG_LENGTH_REFUSED = 1 << 8
FLAGS_STICKY = 0x1F | FLAG_LENGTH_REFUSED

ADDRESS_LEAK = 9
ADDRESS_LINE_LENGTH = 10
ADDRESS_CONTROL = 11
ADDRESS_STATUS = 12
ADDRESS_LINE_COUNT = 13
ADDRESS_REVISION = 14
REGISTER_COUNT = 11

CONTROL_APPLY = 1 << 0
CONTROL_RESTART = 1 << 1

STATUS_CONFIGURED = 1 << 5
STATUS_CORE_READY = 1 << 7

REVISION = 0x0105


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def stamp_difference(newer, older):
    return signed(newer - older, 24)


def frac(numerator, denominator):
    if denominator <= 0:
        return 0
    return min(255, max(0, (256 * numerator) // denominator))


def interp(old, new, fraction):
    return (old * (256 - fraction) + new * fraction + 128) >> 8


def solve_normal(coef, intensity):
    normal = []
    for r in range(3):
        acc = sum(coef[r][c] * intensity[c] for c in range(3))
        normal.append(sat16((acc + 2048) >> 12))
    return tuple(normal)


def albedo(nx, ny, nz):
    return min(4095, math.isqrt(nx * nx + ny * ny + nz * nz))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def slopes(nx, ny, nz):
    if nz <= 0:
        return 0, 0
    p = sat16(divide_toward_zero(256 * -nx, nz))
    q = sat16(divide_toward_zero(256 * -ny, nz))
    return p, q


def height(leak, h_left, h_up, p, q):
    return sat16((leak * (h_left + h_up) + 256 * (p + q) + 256) >> 9)


def result_word(h, a, last):
    return (int(last) << 31) | ((h & 0xFFFF) << 12) | (a & 0xFFF)


# Configuration set

def line_length_valid(length):
    return LINE_LENGTH_MIN <= length <= LINE_LENGTH_MAX and length % 4 == 0


class ConfigSet:
    def __init__(self, registers, restart=False):
        self.coef = [[signed(registers[3 * r + c], 16) for c in range(3)]
                     for r in range(3)]
        self.leak = registers[ADDRESS_LEAK] & 0xFF
        self.line_length = registers[ADDRESS_LINE_LENGTH] & 0xFFF
        self.restart = bool(restart)

    def values(self):
        return (self.coef, self.leak, self.line_length, self.restart)

    def __repr__(self):
        return (f"ConfigSet(coef={self.coef}, leak={self.leak}, N={self.line_length}, "
                f"restart={int(self.restart)})")


# Row arithmetic

def fractions(stamps):
    """Fractions fb and fc from the stamps of lines k-4 .. k."""
    t4, t3, t2, t1, t0 = stamps
    fb = frac(stamp_difference(t2, t4), stamp_difference(t1, t4))
    fc = frac(stamp_difference(t2, t3), stamp_difference(t0, t3))
    return fb, fc


def solve_row(lines, config, h_up):
    """Row for line k-2 from lines k-4 .. k as (height, albedo) pairs."""
    oldest_b, oldest_c, line_a, newest_b, newest_c = lines
    fb, fc = fractions([line.stamp for line in lines])
    row = []
    h_left = 0
    for x in range(config.line_length):
        intensity = [0, 0, 0]
        intensity[line_a.strobe] = line_a.pixels[x]
        intensity[newest_b.strobe] = interp(oldest_b.pixels[x], newest_b.pixels[x], fb)
        intensity[newest_c.strobe] = interp(oldest_c.pixels[x], newest_c.pixels[x], fc)
        nx, ny, nz = solve_normal(config.coef, intensity)
        p, q = slopes(nx, ny, nz)
        h = height(config.leak, h_left, h_up[x], p, q)
        row.append((h, albedo(nx, ny, nz)))
        h_left = h
    return row


# Line-level machine

class Line:
    def __init__(self, strobe, stamp, pixels, length):
        self.strobe = strobe
        self.stamp = stamp & 0xFFFFFF
        self.count = len(pixels)
        self.short = self.count < length
        self.long = self.count > length
        kept = [value & 0xFFF for value in pixels[:length]]
        self.pixels = kept + [0] * (length - len(kept))


class Imager:
    def __init__(self):
        self.registers = [0] * REGISTER_COUNT
        self.applied = None
        self.configured = False
        self.core_set = None
        self.flags = 0
        self.line_count = 0
        self.rows_produced = 0
        self._clear_core()

    def _clear_core(self):
        self.previous = None
        self.fill = []
        self.previous_row = None
        self.new_fill = False
        self.restart_armed = False

    @property
    def open_short_line(self):
        """True while the last line is short, so its row can only finish at the next line."""
        return self.previous is not None and self.previous.short

    # Ring side

    def write(self, address, data):
        data &= 0xFFFF
        if address < ADDRESS_LEAK:
            self.registers[address] = data
        elif address == ADDRESS_LEAK:
            self.registers[address] = data & 0xFF
        elif address == ADDRESS_LINE_LENGTH:
            self.registers[address] = data & 0xFFF
        elif address == ADDRESS_CONTROL:
            if data & CONTROL_APPLY:
                raise ValueError("an apply is written by apply()")
        elif address == ADDRESS_STATUS:
            self.flags &= ~(data & FLAGS_STICKY)

    def read(self, address):
        """Register value as a ring read returns it once the core is idle."""
        if address < REGISTER_COUNT:
            return self.registers[address]
        if address == ADDRESS_STATUS:
            status = self.flags & FLAGS_STICKY
            if self.configured:
                status |= STATUS_CONFIGURED
            if self.core_set is not None:
                status |= STATUS_CORE_READY
            return status
        if address == ADDRESS_LINE_COUNT:
            return self.line_count
        if address == ADDRESS_REVISION:
            return REVISION
        return 0

    def apply(self, restart=False, pending=False):
        """Apply the registers, with restart for a write of 3, and return whether it was accepted.

        pending says that a transfer is still in progress, which the line-level model cannot see.
        """
        length_valid = line_length_valid(self.registers[ADDRESS_LINE_LENGTH])
        if not length_valid:
            self.flags |= FLAG_LENGTH_REFUSED
        if pending or not length_valid:
            self.flags |= FLAG_REFUSED
            return False
        self.applied = ConfigSet(self.registers, restart)
        self.configured = True
        self._capture(self.applied)
        return True

    def _capture(self, config):
        if self.core_set is not None and config.line_length != self.core_set.line_length:
            self.new_fill = True
        if config.restart:
            self.restart_armed = True
        self.core_set = config

    def take_flags(self):
        """Status bits 3:0 as read, then cleared together with bit 4; bit 8 stays."""
        flags = self.flags & 0xF
        self.flags &= ~0x1F
        return flags

    # Resets

    def reset_core(self):
        self._clear_core()
        self.core_set = None
        if self.configured:
            self._capture(self.applied)

    def reset_ring(self):
        self.registers = [0] * REGISTER_COUNT
        self.configured = False
        self.flags = 0

    # Pixel input

    def line(self, strobe, stamp, pixels):
        """Take one line and return the row it completes, or None."""
        if self.core_set is None:
            return None
        config = self.core_set
        line = Line(strobe, stamp, pixels, config.line_length)
        self.line_count = (self.line_count + 1) & 0xFFFF
        previous = self.previous

        # Continuation of the fill
        if previous is None or self.new_fill:
            continues = False
        else:
            rotation = (strobe != 3 and previous.strobe != 3
                        and strobe == (previous.strobe + 1) % 3)
            if not rotation:
                self.flags |= FLAG_ROTATION
            continues = rotation and not previous.short and not previous.long
        if previous is not None and previous.short:
            self.flags |= FLAG_SHORT
        if line.long:
            self.flags |= FLAG_LONG

        if continues:
            self.fill.append(line)
            del self.fill[:-5]
        else:
            self.fill = [line]
            self.previous_row = None
        self.previous = line
        self.new_fill = False

        if len(self.fill) < 5:
            return None

        # Any queued row disarms the restart, a fill's first row included
        if self.restart_armed:
            self.previous_row = None
            self.restart_armed = False
        h_up = self.previous_row or [0] * config.line_length
        row = solve_row(self.fill, config, h_up)
        self.previous_row = [h for h, _ in row]
        self.rows_produced += 1
        return row

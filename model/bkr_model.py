#!/usr/bin/env python3
# Shilka-BKR reference model

import argparse
import math
import os
import random
import re
import sys
from collections import namedtuple
from fractions import Fraction

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "bkr_pkg.sv")

COLUMNS = 16
IN_COLUMNS = 26
SLICE = 11
CENTRE = 5
APRON = 5
BEATS_PER_ROW = 7
LANES = 4
MAX_RADIUS = 5
SUM_BITS = 20
WSUM_MAX = 4095
PORTS = 4
RELOAD_CYCLES = 13


def package_rows(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+ROWS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("no ROWS in " + path)
    return int(match.group(1))


# Configuration registers

class Config(namedtuple("Config", "focus aperture threshold gain weights")):

    def registers(self):
        highlight = self.threshold | (self.gain << 12)
        return [self.focus, self.aperture, highlight] + list(self.weights)

    @classmethod
    def from_registers(cls, values):
        focus = values[0] & 0x3FF
        aperture = values[1] & 0xFF
        threshold = values[2] & 0x3FF
        gain = (values[2] >> 12) & 0x3
        weights = tuple(value & 0xFF for value in values[3:9])
        return cls(focus, aperture, threshold, gain, weights)


DEFAULT_CONFIG = Config(512, 32, 1023, 0, (255, 52, 20, 9, 6, 4))


# Circle of confusion

Tap = namedtuple("Tap", "red green blue radius near bright")


def make_tap(pixel, config):
    red, green, blue, disparity = pixel
    diff = abs(disparity - config.focus)
    radius = min(MAX_RADIUS, (diff * config.aperture) >> 6)
    near = disparity > config.focus and radius >= 1
    bright = max(red, green, blue) >= config.threshold
    return Tap(red, green, blue, radius, near, bright)


def make_taps(pixels, config):
    return [[make_tap(pixel, config) for pixel in row] for row in pixels]


# Tap weight and products

def tap_weight(tap, config):
    weight = config.weights[tap.radius]
    if tap.bright:
        weight *= config.gain + 1
    return weight


def tap_products(tap, weight):
    return ((tap.red * weight) >> 2, (tap.green * weight) >> 2, (tap.blue * weight) >> 2)


# Coverage

def reaches(x, y, row, radius):
    dx = x - CENTRE
    dy = y - (row + APRON)
    return dx * dx + dy * dy <= radius * radius


def row_pairs(tap_row, y, column, rows):
    pairs = {}
    for row in range(max(0, y - 2 * APRON), min(rows, y + 1)):
        columns = [x for x in range(SLICE) if reaches(x, y, row, tap_row[column + x].radius)]
        if columns:
            pairs[row] = columns
    return pairs


# Accumulator entries

Entry = namedtuple("Entry", "valid lock red green blue weight")
EMPTY = Entry(False, False, 0, 0, 0, 0)
FAR = 0
NEAR = 1


def update_entry(entry, near, own_pair, radius, products, weight):
    red, green, blue = products
    if not near and own_pair and radius == 0:
        return Entry(True, True, red, green, blue, weight)
    if not near and entry.valid and entry.lock:
        return entry
    if not entry.valid:
        return Entry(True, False, red, green, blue, weight)
    if entry.weight + weight > WSUM_MAX:
        return entry
    updated = Entry(True, entry.lock, entry.red + red, entry.green + green, entry.blue + blue, entry.weight + weight)
    assert max(updated.red, updated.green, updated.blue) < 1 << SUM_BITS
    return updated


def apply_pair(entries, taps, y, column, row, x, config):
    tap = taps[y][column + x]
    weight = tap_weight(tap, config)
    own_pair = x == CENTRE and y == row + APRON
    layer = NEAR if tap.near else FAR
    entry = entries[column][row][layer]
    entries[column][row][layer] = update_entry(entry, tap.near, own_pair, tap.radius, tap_products(tap, weight), weight)


def new_entries(rows):
    return [[[EMPTY, EMPTY] for row in range(rows)] for column in range(COLUMNS)]


def accumulate(taps, config, rows):
    entries = new_entries(rows)
    for y, tap_row in enumerate(taps):
        for column in range(COLUMNS):
            for row, columns in row_pairs(tap_row, y, column, rows).items():
                for x in columns:
                    apply_pair(entries, taps, y, column, row, x, config)
    return entries


def drain(entry):
    return entry if entry.valid else EMPTY


# Reciprocal by radix-4 digit recurrence

DIVIDEND = (1 << 23) - 1
RECIPROCAL_DIGITS = 7
RESIDUAL_FRACTION = 26
RESIDUAL_BITS = RESIDUAL_FRACTION + 3
ESTIMATE_FRACTION = 4
ESTIMATE_BITS = 7
QUOTIENT_BITS = 2 * RECIPROCAL_DIGITS


# Take for each divisor interval the lowest estimate at which a digit keeps the
# residual within two thirds of the divisor, allowing for the two truncated words.
def selection_thresholds():
    step = Fraction(1, 1 << ESTIMATE_FRACTION)
    table = []
    for interval in range(8):
        low = Fraction(8 + interval, 16)
        high = Fraction(9 + interval, 16)
        thresholds = {}
        for digit in (2, 1, 0, -1):
            if digit >= 1:
                least = (digit - Fraction(2, 3)) * high
                most = (digit - Fraction(1, 3)) * low - step
            else:
                least = (digit - Fraction(2, 3)) * low
                most = (digit - Fraction(1, 3)) * high - step
            threshold = math.ceil(least / step)
            assert threshold * step <= most, (interval, digit)
            thresholds[digit] = threshold
        table.append(thresholds)
    return table


SELECTION = selection_thresholds()


def select_digit(estimate, interval):
    for digit in (2, 1, 0, -1):
        if estimate >= SELECTION[interval][digit]:
            return digit
    return -2


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def srt4_reciprocal(normalized):
    mask = (1 << RESIDUAL_BITS) - 1
    quotient_mask = (1 << QUOTIENT_BITS) - 1
    divisor = normalized << (RESIDUAL_FRACTION - 12)
    interval = (normalized >> 8) & 7
    estimate_shift = RESIDUAL_BITS - ESTIMATE_BITS

    # Start from a quarter of the dividend so that the first residual is in range
    sum_word = DIVIDEND
    carry_word = 0
    quotient = 0
    quotient_minus = quotient_mask

    for step in range(RECIPROCAL_DIGITS):
        # Shift the residual and estimate it from the top bits of both words
        sum_word = (sum_word << 2) & mask
        carry_word = (carry_word << 2) & mask
        estimate = ((sum_word >> estimate_shift) + (carry_word >> estimate_shift)) & ((1 << ESTIMATE_BITS) - 1)
        digit = select_digit(signed(estimate, ESTIMATE_BITS), interval)

        # Add minus digit times divisor in carry-save form
        if digit > 0:
            addend = ~(digit * divisor) & mask
            carry_in = 1
        else:
            addend = (-digit * divisor) & mask
            carry_in = 0
        majority = (sum_word & carry_word) | (sum_word & addend) | (carry_word & addend)
        sum_word = sum_word ^ carry_word ^ addend
        carry_word = ((majority << 1) | carry_in) & mask
        residual = signed((sum_word + carry_word) & mask, RESIDUAL_BITS)
        assert 3 * abs(residual) <= 2 * divisor, (normalized, step)

        # Convert the digit on the fly
        if digit >= 0:
            next_quotient = (quotient << 2) | digit
        else:
            next_quotient = (quotient_minus << 2) | (4 + digit)
        if digit > 0:
            next_minus = (quotient << 2) | (digit - 1)
        else:
            next_minus = (quotient_minus << 2) | (3 + digit)
        quotient = next_quotient & quotient_mask
        quotient_minus = next_minus & quotient_mask

    # Correct a negative final residual by one unit
    residual = signed((sum_word + carry_word) & mask, RESIDUAL_BITS)
    result = quotient_minus if residual < 0 else quotient
    assert result < 1 << 12
    return result


def leading_zeros(weight_sum):
    return 12 - weight_sum.bit_length()


def build_reciprocal_table():
    table = [0]
    for weight_sum in range(1, WSUM_MAX + 1):
        table.append(srt4_reciprocal(weight_sum << leading_zeros(weight_sum)))
    return table


RECIPROCAL = build_reciprocal_table()


def check_reciprocal(table=RECIPROCAL):
    failures = 0
    for weight_sum in range(WSUM_MAX + 1):
        expected = 0
        if weight_sum:
            expected = DIVIDEND // (weight_sum << leading_zeros(weight_sum))
        if table[weight_sum] != expected:
            failures += 1
    return failures


assert check_reciprocal() == 0


# Normalize and composite

def normalize(colour_sum, weight_sum):
    shift = leading_zeros(weight_sum) if weight_sum else 0
    return (colour_sum * RECIPROCAL[weight_sum]) >> (21 - shift)


def blend_factor(far_weight, near_weight):
    if far_weight == 0 and near_weight != 0:
        return 256
    return min(near_weight, 256)


def composite(far, near):
    far = drain(far)
    near = drain(near)
    factor = blend_factor(far.weight, near.weight)
    pixel = []
    for channel in ("red", "green", "blue"):
        far_colour = normalize(getattr(far, channel), far.weight)
        near_colour = normalize(getattr(near, channel), near.weight)
        assert far_colour <= 1022 and near_colour <= 1022
        pixel.append((factor * near_colour + (256 - factor) * far_colour) >> 8)
    return tuple(pixel)


def render(pixels, config, rows=None):
    rows = rows or package_rows()
    entries = accumulate(make_taps(pixels, config), config, rows)
    return [[composite(*entries[column][row]) for column in range(COLUMNS)] for row in range(rows)]


# Stream formats

def pack_pixel(pixel):
    red, green, blue, disparity = pixel
    return red | (green << 10) | (blue << 20) | (disparity << 30)


def tap_beats(pixels):
    beats = []
    for row in pixels:
        for beat in range(BEATS_PER_ROW):
            word = 0
            for lane in range(LANES):
                column = LANES * beat + lane
                if column < IN_COLUMNS:
                    word |= pack_pixel(row[column]) << (40 * lane)
            beats.append(word)
    return beats


def unpack_tap_beats(beats, rows):
    pixels = []
    for y in range(rows + 2 * APRON):
        row = []
        for column in range(IN_COLUMNS):
            word = beats[y * BEATS_PER_ROW + column // LANES] >> (40 * (column % LANES))
            row.append((word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF, (word >> 30) & 0x3FF))
        pixels.append(row)
    return pixels


def pixel_beats(image):
    beats = []
    for row in image:
        for pair in range(COLUMNS // 2):
            word = 0
            for half in range(2):
                red, green, blue = row[2 * pair + half]
                word |= (red | (green << 10) | (blue << 20)) << (30 * half)
            beats.append(word)
    return beats


# Lane scheduler

def schedule_row(pairs):
    left = {row: list(columns) for row, columns in pairs.items()}
    cycles = []
    while left:
        ranked = sorted(left, key=lambda row: (-len(left[row]), row))[:PORTS]
        issue = []
        for port, row in enumerate(ranked):
            issue.append((port, row, left[row].pop(0)))
            if not left[row]:
                del left[row]
        cycles.append(issue)
    return cycles


def schedule_block(taps, rows):
    schedule = []
    for y, tap_row in enumerate(taps):
        tiles = []
        for column in range(COLUMNS):
            cycles = []
            for issue in schedule_row(row_pairs(tap_row, y, column, rows)):
                cycles.append([(port, row, x, NEAR if tap_row[column + x].near else FAR) for port, row, x in issue])
            tiles.append(cycles)
        schedule.append(tiles)
    return schedule


def accumulate_scheduled(taps, schedule, config, rows):
    entries = new_entries(rows)
    for y, tiles in enumerate(schedule):
        for column, cycles in enumerate(tiles):
            for issue in cycles:
                for port, row, x, layer in issue:
                    apply_pair(entries, taps, y, column, row, x, config)
    return entries


# A row is in every slice buffer 7 cycles after the row before it at the earliest.
# Its first pair issues 13 cycles after the credit pulse of the slowest tile for
# the row two before it (credit return 2 more, beats 7, broadcast 2, row load 1,
# issue 1), which is 14 cycles after that tile's last pair. Input and output
# never stall here.
class Timeline:

    def __init__(self, reload=RELOAD_CYCLES):
        self.reload = reload
        self.ready = [0]
        self.free = [-2, -2]
        self.finish = [-1] * COLUMNS
        self.last_issue = [(None, {})] * COLUMNS

    def run_row(self, tiles, forwarding):
        ready = max(self.ready[-1] + BEATS_PER_ROW, self.free[-2] + self.reload)
        self.ready.append(ready)
        for column, cycles in enumerate(tiles):
            start = max(ready, self.finish[column])
            for index, issue in enumerate(cycles):
                cycle = start + index
                previous_cycle, previous_writes = self.last_issue[column]
                writes = {}
                for port, row, x, layer in issue:
                    source = previous_writes.get((row, layer)) if previous_cycle == cycle - 1 else None
                    if source is not None:
                        forwarding.add((source, port, index == 0))
                    writes[(row, layer)] = port
                self.last_issue[column] = (cycle, writes)
            self.finish[column] = start + len(cycles)
        self.free.append(max(self.finish))

    def run_block(self, schedule):
        forwarding = set()
        for tiles in schedule:
            self.run_row(tiles, forwarding)
        return forwarding


def block_cycles(schedule, reload=RELOAD_CYCLES):
    timeline = Timeline(reload)
    ends = []
    for repeat in range(3):
        timeline.run_block(schedule)
        ends.append(timeline.free[-1])
    return ends[2] - ends[1]


def stream_bound(schedule):
    total = 0
    for tiles in schedule:
        total += max(BEATS_PER_ROW, max(len(cycles) for cycles in tiles))
    return total


# Throughput at maximum blur

def maximum_blur_block(rows, generator):
    block = []
    for y in range(rows + 2 * APRON):
        row = []
        for column in range(IN_COLUMNS):
            colour = [generator.randrange(1024) for channel in range(3)]
            row.append(tuple(colour) + (generator.randrange(8, 1024),))
        block.append(row)
    return block


MAXIMUM_BLUR_CONFIG = Config(0, 255, 1023, 0, DEFAULT_CONFIG.weights)


def throughput(rows):
    block = maximum_blur_block(rows, random.Random(rows))
    taps = make_taps(block, MAXIMUM_BLUR_CONFIG)
    assert all(tap.radius == MAX_RADIUS for row in taps for tap in row)
    schedule = schedule_block(taps, rows)
    cycles = block_cycles(schedule)
    return stream_bound(schedule), cycles, 256 * rows // 8, 1000 * cycles / (COLUMNS * rows)


def print_throughput():
    print("maximum blur, every radius 5, input and output never stalled")
    print("%4s  %16s  %16s  %5s  %18s" % ("ROWS", "no reload loop", "cycles per block", "limit", "cycles per 1000 px"))
    failed = False
    for rows in (6, 8, 10):
        bound, cycles, limit, per_kilopixel = throughput(rows)
        verdict = "ok" if per_kilopixel <= 2000 else "OVER"
        failed = failed or per_kilopixel > 2000
        print("%4d  %16d  %16d  %5d  %18.1f  %s" % (rows, bound, cycles, limit, per_kilopixel, verdict))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Shilka-BKR reference model")
    parser.add_argument("--throughput", action="store_true", help="print the scheduler estimate at maximum blur")
    parser.add_argument("--reciprocal", action="store_true", help="check the reciprocal against integer division")
    arguments = parser.parse_args()
    status = 0
    if arguments.reciprocal:
        failures = check_reciprocal()
        for interval, thresholds in enumerate(SELECTION):
            print("divisor 0.1%s: digit 2 from %d/16, 1 from %d/16, 0 from %d/16, -1 from %d/16" % (
                format(interval, "03b"), thresholds[2], thresholds[1], thresholds[0], thresholds[-1]))
        print("reciprocal: %d of %d weight sums differ from floor division" % (failures, WSUM_MAX + 1))
        status |= 1 if failures else 0
    if arguments.throughput:
        status |= print_throughput()
    if not (arguments.reciprocal or arguments.throughput):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())

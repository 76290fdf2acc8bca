#!/usr/bin/env python3
# Test case generator

import argparse
import itertools
import os
import random
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import bkr_model as model

ROWS = model.package_rows()
IN_ROWS = ROWS + 2 * model.APRON
ALL_PAIRS = frozenset(itertools.product(range(model.PORTS), repeat=2))
FORWARDING_RELOADS = (12, 16, 20)


# Pixel helpers

def colour(generator, ceiling=1024):
    return tuple(generator.randrange(ceiling) for channel in range(3))


def fill(value):
    return [[value(y, column) for column in range(model.IN_COLUMNS)] for y in range(IN_ROWS)]


def inside_disc(y, column, centre_y, centre_column, radius):
    return (y - centre_y) ** 2 + (column - centre_column) ** 2 <= radius * radius


def sharp_block(generator, focus):
    return fill(lambda y, column: colour(generator) + (focus + generator.choice((-1, 0, 1)),))


def mixed_block(generator, focus, spread):
    def pixel(y, column):
        disparity = min(1023, max(0, focus + generator.randint(-spread, spread)))
        return colour(generator) + (disparity,)
    return fill(pixel)


def near_object_block(generator, focus, offset, radius):
    centre_y = model.APRON + generator.randrange(ROWS)
    centre_column = model.APRON + generator.randrange(model.COLUMNS)
    body = colour(generator)

    def pixel(y, column):
        if inside_disc(y, column, centre_y, centre_column, radius):
            jitter = tuple(min(1023, channel + generator.randrange(32)) for channel in body)
            return jitter + (focus + offset,)
        return colour(generator) + (focus,)
    return fill(pixel)


def gradient_block(generator, focus):
    base = colour(generator, 512)
    step = [generator.randrange(1, 20) for channel in range(3)]

    def pixel(y, column):
        shade = tuple(min(1023, base[channel] + step[channel] * (y + column)) for channel in range(3))
        return shade + (focus + generator.choice((-1, 0)),)
    return fill(pixel)


# Cases

def workload(generator):
    blocks = [model.maximum_blur_block(ROWS, generator) for index in range(10)]
    return blocks, [model.MAXIMUM_BLUR_CONFIG]


def images(generator):
    config = model.DEFAULT_CONFIG

    # Keep the sharp blocks first, because the bench holds the output over them
    blocks = [sharp_block(generator, config.focus) for index in range(2)]
    blocks += [mixed_block(generator, config.focus, 12) for index in range(2)]

    # Follow a near object over in-focus pixels with a sharp background of other content
    blocks.append(near_object_block(generator, config.focus, 12, 4))
    blocks.append(gradient_block(generator, config.focus))
    return blocks, [config]


def stalls(generator):
    config = model.Config(600, 40, 900, 1, model.DEFAULT_CONFIG.weights)
    return [mixed_block(generator, config.focus, 20) for index in range(6)], [config]


def commit(generator):
    configs = [
        model.DEFAULT_CONFIG,
        model.Config(530, 64, 800, 2, (240, 60, 24, 12, 8, 5)),
        model.Config(490, 20, 600, 3, (200, 40, 16, 8, 5, 3)),
    ]
    return [mixed_block(generator, 512, 40) for index in range(8)], configs


def resets(generator):
    configs = [model.DEFAULT_CONFIG, model.Config(700, 48, 950, 1, (250, 48, 18, 10, 7, 5))]
    blocks = [mixed_block(generator, 512 if index % 2 else 700, 16) for index in range(8)]
    return blocks, configs


# The fifth set has an aperture gain with low bits, which moves every radius step off a multiple
# of 64, and a radius 0 weight small enough that the truncated products of a gain show. The last
# set makes every pixel bright under gain code 2, with an odd radius 2 weight. An in-focus pixel
# holds its entry alone, so its weight shows only through the truncated products. Of the radius 0
# weights whose triple needs bit 8, only 86 changes a pixel when that bit is lost.
SATURATION_CONFIGS = [
    model.Config(512, 64, 1000, 1, (255, 80, 60, 20, 9, 250)),
    model.Config(512, 64, 1000, 3, (255, 52, 20, 9, 6, 48)),
    model.Config(512, 64, 1023, 0, (0, 52, 0, 9, 0, 4)),
    model.Config(512, 64, 1023, 0, model.DEFAULT_CONFIG.weights),
    model.Config(512, 13, 512, 0, (1, 52, 20, 9, 6, 4)),
    model.Config(512, 64, 0, 2, (86, 52, 21, 9, 6, 4)),
]
BRIGHT_CONFIG = 4
TRIPLE_CONFIG = 5
TRIPLE_TILE = 0
TRIPLE_PORT = 0
ORANGE = (1023, 512, 128)
LIMIT_TILE = 7
LIMIT_ROW = 3


def limit_block(generator):
    focus = SATURATION_CONFIGS[0].focus
    block = fill(lambda y, column: colour(generator, 1000) + (focus,))
    centre = LIMIT_TILE + model.CENTRE
    own_row = LIMIT_ROW + model.APRON

    # Bring the near entry to 4000 with sixteen radius 5 taps of weight 250
    for y in range(own_row - 4, own_row):
        for column in range(centre - 1, centre + 3):
            block[y][column] = colour(generator, 1000) + (focus + 5,)

    # Then offer weight 60 (radius 2) and weight 80 (radius 1) from one input row
    block[own_row][centre - 2] = colour(generator, 1000) + (focus + 2,)
    block[own_row][centre + 1] = colour(generator, 1000) + (focus + 1,)
    return block


# Smallest disparity offset from the focus that gives a radius
def radius_offset(config, radius):
    return next(diff for diff in range(1024) if min(model.MAX_RADIUS, diff * config.aperture >> 6) == radius)


# A bright in-focus pixel keeps its plain weight under gain code 0. Search the radii of one input
# row for a slice whose bright own pair issues on the chosen port, and whose pixel a wrong weight
# would change, four times the plain one unless given. The far entry of an in-focus destination
# holds its own pair alone.
BRIGHT_TILE = 13
BRIGHT_PORT = 2


def bright_own_pair_block(generator, config, tile, port, wrong=None):
    wrong = config.weights[0] * 4 if wrong is None else wrong
    for attempt in range(20000):
        y = model.APRON + generator.randrange(ROWS)
        row = y - model.APRON
        block = fill(lambda block_row, column: colour(generator) + (config.focus,))
        for x in range(model.SLICE):
            if x != model.CENTRE:
                offset = radius_offset(config, generator.randrange(model.MAX_RADIUS + 1))
                block[y][tile + x] = block[y][tile + x][:3] + (config.focus + generator.choice((-1, 1)) * offset,)
        taps = model.make_taps(block, config)
        own = taps[y][tile + model.CENTRE]
        if not own.bright:
            continue
        issues = model.schedule_row(model.row_pairs(taps[y], y, tile, ROWS))
        if (port, row, model.CENTRE) not in [pair for issue in issues for pair in issue]:
            continue
        far, near = model.accumulate(taps, config, ROWS)[tile][row]
        if model.composite(far, near) == model.composite(model.Entry(True, True, *model.tap_products(own, wrong), wrong), near):
            continue
        print("saturation: tile %d issues the bright own pair of row %d on port %d" % (tile, row, port))
        return block
    raise RuntimeError("no bright own pair on port %d of tile %d" % (port, tile))


# A far green sum of 2^19 or more must keep its top bit when the last pair of the entry writes it
# from port 1. Search far radii around one output row of a tile, with full-scale green, for an
# entry whose last pair issues on that port and adds to it.
GREEN_TILE = 0
GREEN_ROW = 1
GREEN_PORT = 1


def pair_port(taps, tile, y, row, x):
    for issue in model.schedule_row(model.row_pairs(taps[y], y, tile, ROWS)):
        for port, issue_row, issue_x in issue:
            if (issue_row, issue_x) == (row, x):
                return port
    return None


def green_sum_block(generator, config, tile, row, port):
    top = 1 << (model.SUM_BITS - 1)
    for attempt in range(20000):
        def pixel(y, column):
            if tile <= column < tile + model.SLICE and row <= y <= row + 2 * model.APRON:
                offset = radius_offset(config, generator.randrange(1, model.MAX_RADIUS + 1))
                return (generator.randrange(1024), 1023, generator.randrange(1024), config.focus - offset)
            return colour(generator) + (config.focus,)
        block = fill(pixel)
        taps = model.make_taps(block, config)

        # Take the entry whose last pair lands on the port and sets the top bit of the green sum
        updates = entry_updates(taps, config, tile, row, model.FAR)
        entry = fold_entry(updates, row)
        last_y, last_x = updates[-1][:2]
        if entry.green < top or entry == fold_entry(updates[:-1], row) or pair_port(taps, tile, last_y, row, last_x) != port:
            continue
        near = model.accumulate(taps, config, ROWS)[tile][row][model.NEAR]
        if model.composite(entry, near) == model.composite(entry._replace(green=entry.green - top), near):
            continue
        print("saturation: tile %d writes far green sum %d of row %d last on port %d" % (tile, entry.green, row, port))
        return block
    raise RuntimeError("no far green sum of 2^19 written last on port %d of tile %d" % (port, tile))


def saturation(generator):
    focus = SATURATION_CONFIGS[0].focus
    blocks = []

    # Spread orange highlights everywhere, then over an in-focus background
    blocks.append(fill(lambda y, column: ORANGE + (focus + 5 + generator.randrange(100),)))

    def scattered(y, column):
        if generator.random() < 0.4:
            return ORANGE + (focus + generator.choice((3, 5)),)
        return colour(generator, 1000) + (focus,)
    blocks.append(fill(scattered))

    # Check that the entry at 4000 takes weight 60 and drops weight 80
    blocks.append(limit_block(generator))
    config = SATURATION_CONFIGS[0]
    entries = model.accumulate(model.make_taps(blocks[-1], config), config, ROWS)
    near = entries[LIMIT_TILE][LIMIT_ROW][model.NEAR]
    if near.weight != 4060:
        raise RuntimeError("limit block: near weight sum %d, expected 4060" % near.weight)
    print("saturation: near weight sum of tile %d row %d is %d" % (LIMIT_TILE, LIMIT_ROW, near.weight))

    # Mix all radii for the weight table with zeros
    blocks.append(mixed_block(generator, focus, 5))

    # End a blurred near object next to in-focus pixels
    blocks.append(near_object_block(generator, focus, 5, 5))

    # Keep the plain weight of a bright in-focus pixel under gain code 0
    blocks.append(bright_own_pair_block(generator, SATURATION_CONFIGS[BRIGHT_CONFIG], BRIGHT_TILE, BRIGHT_PORT))

    # Carry the top bit of a far green sum
    blocks.append(green_sum_block(generator, SATURATION_CONFIGS[0], GREEN_TILE, GREEN_ROW, GREEN_PORT))

    # Keep bit 8 of a tripled weight at a bright in-focus pixel
    config = SATURATION_CONFIGS[TRIPLE_CONFIG]
    blocks.append(bright_own_pair_block(generator, config, TRIPLE_TILE, TRIPLE_PORT, config.weights[0] * 3 & ~(1 << 8)))
    return blocks, SATURATION_CONFIGS


FORWARDING_CONFIG = model.Config(512, 64, 1023, 0, model.DEFAULT_CONFIG.weights)

# Within one input row a row never moves to a lower port, so a pair p -> q with
# q < p only shows from the last issue cycle of a row to the first one of the
# next. Each entry sets up such a boundary in one tile: input row y as an offset
# from ROWS, the tile, and the far radii of its slice in rows y and y + 1.
TRANSITIONS = [
    [(3, 0, "43555335550", "00350133135"), (3, 15, "15053355401", "00055220022")],
    [(2, 0, "10132535505", "41255150003")],
]


def transition_block(generator, transitions, side=-1):
    y = ROWS + transitions[0][0]

    # Precede row y with long rows and one short row so that rows y and y + 1 arrive at the stream rate
    radii = [[model.MAX_RADIUS if row < y - 1 else 0] * model.IN_COLUMNS for row in range(IN_ROWS)]
    sides = [[-1] * model.IN_COLUMNS for row in range(IN_ROWS)]

    # Shape the slices of the chosen tiles, far below the focus and near above it
    for offset, tile, row_radii, next_radii in transitions:
        radii[y][tile:tile + model.SLICE] = [int(digit) for digit in row_radii]
        radii[y + 1][tile:tile + model.SLICE] = [int(digit) for digit in next_radii]
        sides[y][tile:tile + model.SLICE] = [side] * model.SLICE
        sides[y + 1][tile:tile + model.SLICE] = [side] * model.SLICE
    return fill(lambda row, column: colour(generator) + (FORWARDING_CONFIG.focus + sides[row][column] * radii[row][column],))


# Follow the pairs of one entry of a tile in raster order, then fold them into the entry.
# A lost update reads the entry from before the pair ahead of it, as a missed forward does,
# a forced overwrite takes the pair as an in-focus own pair, and a plain pair is never one.
def entry_updates(taps, config, tile, row, layer):
    updates = []
    for y, tap_row in enumerate(taps):
        for x in model.row_pairs(tap_row, y, tile, ROWS).get(row, []):
            tap = tap_row[tile + x]
            if (model.NEAR if tap.near else model.FAR) == layer:
                updates.append((y, x, tap, model.tap_weight(tap, config)))
    return updates


def fold_entry(updates, row, lost=None, overwrite=None, dropped=None, plain=None):
    entry = model.EMPTY
    before = entry
    for index, (y, x, tap, weight) in enumerate(updates):
        own_pair = x == model.CENTRE and y == row + model.APRON and index != plain
        radius = 0 if index == overwrite else tap.radius
        operand = before if index == lost else entry
        if dropped is not None and index == dropped[0]:
            channel, bit = dropped[1:]
            operand = operand._replace(**{channel: getattr(operand, channel) & ~(1 << bit)})
        before = entry
        entry = model.update_entry(operand, tap.near, own_pair, radius, model.tap_products(tap, weight), weight)
    return entry


def entry_pixel(taps, config, tile, row, layer, lost=None, overwrite=None, dropped=None, plain=None):
    entries = model.accumulate(taps, config, ROWS)[tile][row]
    entries[layer] = fold_entry(entry_updates(taps, config, tile, row, layer), row, lost, overwrite, dropped, plain)
    return model.composite(*entries)


def tile_forwards(timeline, schedule, tile, rows):
    # Keep every cycle count, which sets the timing, but only the pairs of the tile's chosen input rows
    masked = []
    for y, tiles in enumerate(schedule):
        kept = [cycles if column == tile and y in rows else [[] for issue in cycles] for column, cycles in enumerate(tiles)]
        masked.append(kept)
    return timeline.run_block(masked)


# Port 1 of one tile only sees a forward from port 2 or 3 from the last issue cycle of
# a row to the first one of the next. Search near radii for rows y and y + 1 that give
# such a forward on one entry at every reload latency, and check that a missed forward
# changes the pixel.
BOUNDARY_TILE = 14
BOUNDARY_FORWARDS = ((3, 1), (2, 1))


def boundary_candidate(generator, tile, forward):
    offset = generator.choice((2, 3))
    y = ROWS + offset
    row_radii = "".join(str(generator.randrange(model.MAX_RADIUS + 1)) for column in range(model.SLICE))
    next_radii = "".join(str(generator.randrange(model.MAX_RADIUS + 1)) for column in range(model.SLICE))

    # Screen the tile's two rows alone before timing the whole block
    rows = []
    for row_y, digits in ((y, row_radii), (y + 1, next_radii)):
        tap_row = [model.Tap(0, 0, 0, 0, False, False)] * model.IN_COLUMNS
        tap_row[tile:tile + model.SLICE] = [model.Tap(0, 0, 0, int(digit), digit != "0", False) for digit in digits]
        rows.append(model.schedule_row(model.row_pairs(tap_row, row_y, tile, ROWS)))
    if not rows[0] or not rows[1]:
        return None
    source, port = forward
    last = {row: issue_port for issue_port, row, x in rows[0][-1]}
    first = {row: issue_port for issue_port, row, x in rows[1][0]}
    shared = [row for row in first if first[row] == port and last.get(row) == source]
    if not shared:
        return None
    return (offset, tile, row_radii, next_radii), shared[0]


def boundary_block(generator, previous, tile, forward, wide=False):
    for attempt in range(20000):
        candidate = boundary_candidate(generator, tile, forward)
        if candidate is None:
            continue
        transition, row = candidate
        block = transition_block(generator, [transition], side=1)
        taps = model.make_taps(block, FORWARDING_CONFIG)
        schedule = model.schedule_block(taps, ROWS)

        # Demand the forward at every reload latency, after the blocks that run before it
        seen = True
        for reload in FORWARDING_RELOADS:
            timeline = model.Timeline(reload)
            for earlier in previous:
                timeline.run_block(earlier)
            seen = seen and (forward + (True,)) in tile_forwards(timeline, schedule, tile, (ROWS + transition[0], ROWS + transition[0] + 1))
        if not seen:
            continue

        # Find the two pairs on the entry and drop the first pair of row y + 1 onto the old value
        updates = entry_updates(taps, FORWARDING_CONFIG, tile, row, model.NEAR)
        lost = [index for index, update in enumerate(updates) if update[0] == transition[0] + ROWS + 1][:1]
        if not lost or updates[lost[0] - 1][0] != transition[0] + ROWS:
            continue
        pixel = entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.NEAR)
        if pixel == entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.NEAR, lost=lost[0]):
            continue
        if wide and not wide_forward(taps, tile, row, updates, lost[0], pixel):
            continue
        print("forwarding: tile %d forwards %d->%d on the near entry of row %d, radii %s then %s" % ((tile,) + forward + (row,) + transition[2:]))
        return block, schedule
    raise RuntimeError("no block forwards %d->%d in tile %d" % (forward + (tile,)))


# Low bits of a colour sum hardly move the normalized colour, so only the bits from WIDE_BIT up
# are asked to show when one of them is lost in the forward.
WIDE_BIT = 9
WIDE_TILE = 0
WIDE_FORWARD = (3, 1)


def wide_forward(taps, tile, row, updates, lost, pixel):
    forwarded = fold_entry(updates[:lost], row)
    for channel in ("red", "green", "blue"):
        value = getattr(forwarded, channel)
        if not value >> WIDE_BIT & 1:
            return False
        for bit in range(WIDE_BIT, value.bit_length()):
            if value >> bit & 1 and entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.NEAR, dropped=(lost, channel, bit)) == pixel:
                return False
    return True


# An own pair of radius 1 on a far tap must not be taken for an in-focus one. Search the
# radii of one input row for a slice whose own pair issues on the chosen port, next to other
# far pairs of the same entry, over an in-focus background.
OWN_PAIR_TILE = 8
OWN_PAIR_PORT = 2


def own_pair_block(generator, tile, port):
    for attempt in range(20000):
        y = model.APRON + generator.randrange(ROWS)
        row = y - model.APRON
        radii = [generator.randrange(model.MAX_RADIUS + 1) for column in range(model.SLICE)]
        sides = [generator.choice((-1, 1)) for column in range(model.SLICE)]
        radii[model.CENTRE] = 1
        sides[model.CENTRE] = -1

        block = fill(lambda block_row, column: colour(generator) + (FORWARDING_CONFIG.focus,))
        for x in range(model.SLICE):
            block[y][tile + x] = block[y][tile + x][:3] + (FORWARDING_CONFIG.focus + sides[x] * radii[x],)
        taps = model.make_taps(block, FORWARDING_CONFIG)

        # Take the slice whose own pair issues on the port and whose pixel the overwrite changes
        issues = model.schedule_row(model.row_pairs(taps[y], y, tile, ROWS))
        if (port, row, model.CENTRE) not in [pair for issue in issues for pair in issue]:
            continue
        updates = entry_updates(taps, FORWARDING_CONFIG, tile, row, model.FAR)
        own = [index for index, update in enumerate(updates) if update[0] == y and update[1] == model.CENTRE]
        if len(updates) < 2 or entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.FAR) == entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.FAR, overwrite=own[0]):
            continue
        print("forwarding: tile %d issues the own pair of row %d on port %d, radii %s" % (tile, row, port, "".join(map(str, radii))))
        return block
    raise RuntimeError("no own pair of radius 1 on port %d of tile %d" % (port, tile))


# An in-focus destination shuts out the far taps of its own input row. Search the radii of that
# row for a slice whose own pair issues on the chosen port, for one of the chosen output rows,
# and whose pixel would change if the own pair were taken as a plain far pair.
FOCUS_PAIR_TILE = 4
FOCUS_PAIR_PORT = 2
FOCUS_PAIR_ROWS = (4, 6)


def focus_pair_block(generator, tile, port, rows):
    for attempt in range(20000):
        row = generator.choice(rows)
        y = row + model.APRON
        radii = [generator.randrange(model.MAX_RADIUS + 1) for column in range(model.SLICE)]
        sides = [generator.choice((-1, 1)) for column in range(model.SLICE)]
        radii[model.CENTRE] = 0

        block = fill(lambda block_row, column: colour(generator) + (FORWARDING_CONFIG.focus,))
        for x in range(model.SLICE):
            block[y][tile + x] = block[y][tile + x][:3] + (FORWARDING_CONFIG.focus + sides[x] * radii[x],)
        taps = model.make_taps(block, FORWARDING_CONFIG)

        # Take the slice whose own pair issues on the port next to other far pairs of the entry
        issues = model.schedule_row(model.row_pairs(taps[y], y, tile, ROWS))
        if (port, row, model.CENTRE) not in [pair for issue in issues for pair in issue]:
            continue
        updates = entry_updates(taps, FORWARDING_CONFIG, tile, row, model.FAR)
        own = [index for index, update in enumerate(updates) if update[0] == y and update[1] == model.CENTRE]
        if len(updates) < 2 or entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.FAR) == entry_pixel(taps, FORWARDING_CONFIG, tile, row, model.FAR, plain=own[0]):
            continue
        print("forwarding: tile %d issues the in-focus own pair of row %d on port %d, radii %s" % (tile, row, port, "".join(map(str, radii))))
        return block
    raise RuntimeError("no in-focus own pair on port %d of tile %d" % (port, tile))


# Every tap of one slice reaches the destination of its own input row, and nothing else, so
# the tile takes eleven cycles a row while its neighbours take at most seven. Rows must then
# wait for the credits of that tile alone.
def busy_tile_block(generator, tile):
    centre = tile + model.CENTRE

    def pixel(y, column):
        inside = tile <= column < tile + model.SLICE and model.APRON <= y < model.APRON + ROWS
        return colour(generator) + (FORWARDING_CONFIG.focus + (abs(column - centre) if inside else 0),)
    block = fill(pixel)

    # Check the bounds against the stream rate
    for y, word in enumerate(row_bounds(block, FORWARDING_CONFIG)):
        bounds = [word >> (8 * column) & 0xFF for column in range(model.COLUMNS)]
        others = max(bound for column, bound in enumerate(bounds) if column != tile)
        if model.APRON <= y < model.APRON + ROWS and not (bounds[tile] > model.BEATS_PER_ROW >= others):
            raise RuntimeError("busy tile %d: input row %d has bounds %s" % (tile, y, bounds))
    return block


def forwarding(generator):
    blocks = [transition_block(generator, transitions) for transitions in TRANSITIONS]

    # Add the rare forwards of one tile, each timed after the blocks before it
    schedules = [model.schedule_block(model.make_taps(block, FORWARDING_CONFIG), ROWS) for block in blocks]
    for forward in BOUNDARY_FORWARDS:
        block, schedule = boundary_block(generator, schedules, BOUNDARY_TILE, forward)
        blocks.append(block)
        schedules.append(schedule)
    blocks.append(own_pair_block(generator, OWN_PAIR_TILE, OWN_PAIR_PORT))
    schedules.append(model.schedule_block(model.make_taps(blocks[-1], FORWARDING_CONFIG), ROWS))

    # Carry the high bits of the colour sums through a forward of tile 0
    block, schedule = boundary_block(generator, schedules, WIDE_TILE, WIDE_FORWARD, wide=True)
    blocks.append(block)
    schedules.append(schedule)

    # Make each tile in turn the only one slower than the stream
    blocks += [busy_tile_block(generator, tile) for tile in range(model.COLUMNS)]

    # Shut out far taps at an in-focus destination
    blocks.append(focus_pair_block(generator, FOCUS_PAIR_TILE, FOCUS_PAIR_PORT, FOCUS_PAIR_ROWS))

    # Check the cover at other reload latencies too
    for reload in FORWARDING_RELOADS:
        timeline = model.Timeline(reload)
        union = set()
        for block in blocks:
            schedule = model.schedule_block(model.make_taps(block, FORWARDING_CONFIG), ROWS)
            union |= {(source, port) for source, port, boundary in timeline.run_block(schedule)}
        if union != ALL_PAIRS:
            raise RuntimeError("reload %d leaves %s uncovered" % (reload, pair_text(ALL_PAIRS - union)))
    print("forwarding: all sixteen pairs covered at reload latencies %s" % ", ".join(map(str, FORWARDING_RELOADS)))
    return blocks, [FORWARDING_CONFIG]


CASES = [
    ("workload", workload, 1),
    ("images", images, 2),
    ("stalls", stalls, 3),
    ("commit", commit, 4),
    ("resets", resets, 5),
    ("saturation", saturation, 6),
    ("forwarding", forwarding, 7),
]


# Files

def pair_text(pairs):
    return " ".join("%d->%d" % pair for pair in sorted(pairs)) or "none"


# Report the pairs at the first of the generator's reload latencies
def forwarding_report(blocks, config):
    reload = FORWARDING_RELOADS[0]
    timeline = model.Timeline(reload)
    union = set()
    lines = ["Cycle model: ROWS %d, config 0, reload %d, no stalls" % (ROWS, reload)]
    for index, block in enumerate(blocks):
        taps = model.make_taps(block, config)
        schedule = model.schedule_block(taps, ROWS)
        seen = timeline.run_block(schedule)
        within = {(source, port) for source, port, boundary in seen if not boundary}
        across = {(source, port) for source, port, boundary in seen if boundary}
        union |= within | across
        lines.append("block %d cycles %d" % (index, model.block_cycles(schedule, reload)))
        lines.append("  within a row: %s" % pair_text(within))
        lines.append("  across rows: %s" % pair_text(across))
    lines.append("union %s (%d of 16)" % (pair_text(union), len(union)))
    return lines, union


def row_bounds(block, config):
    taps = model.make_taps(block, config)
    bounds = []
    for y, tiles in enumerate(model.schedule_block(taps, ROWS)):
        word = 0
        for column, cycles in enumerate(tiles):
            pairs = model.row_pairs(taps[y], y, column, ROWS)
            total = sum(len(columns) for columns in pairs.values())
            busiest = max((len(columns) for columns in pairs.values()), default=0)
            bound = max(-(-total // model.PORTS), busiest)
            if len(cycles) != bound:
                raise RuntimeError("row %d tile %d: the scheduler takes %d cycles, its lower bound is %d" % (y, column, len(cycles), bound))
            word |= bound << (8 * column)
        bounds.append(word)
    return bounds


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/gen_cases.py from the reference model; do not edit\n")
        handle.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def write_case(directory, blocks, configs):
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    sizes = {}
    sizes["info.hex"] = write_lines(os.path.join(directory, "info.hex"), ["%08x" % len(blocks), "%08x" % len(configs)])

    beats = []
    for block in blocks:
        beats += model.tap_beats(block)
    sizes["blocks.hex"] = write_lines(os.path.join(directory, "blocks.hex"), ["%040x" % beat for beat in beats])

    for index, config in enumerate(configs):
        name = "config%d.hex" % index
        sizes[name] = write_lines(os.path.join(directory, name), ["%04x" % value for value in config.registers()])
        expected = []
        for block in blocks:
            expected += model.pixel_beats(model.render(block, config, ROWS))
        name = "expect%d.hex" % index
        sizes[name] = write_lines(os.path.join(directory, name), ["%015x" % beat for beat in expected])

    # Write the scheduler's cycles for each input row, a byte for each tile, tile 0 lowest
    bounds = []
    for block in blocks:
        bounds += ["%032x" % word for word in row_bounds(block, configs[0])]
    sizes["bounds.hex"] = write_lines(os.path.join(directory, "bounds.hex"), bounds)

    lines, union = forwarding_report(blocks, configs[0])
    sizes["forwarding.txt"] = write_lines(os.path.join(directory, "forwarding.txt"), lines)
    return sizes, union


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases")
    parser.add_argument("--output", default=os.path.join(HERE, "cases"))
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    arguments = parser.parse_args()
    selected = arguments.cases or [name for name, build, seed in CASES]

    total = 0
    for name, build, seed in CASES:
        if name not in selected:
            continue
        blocks, configs = build(random.Random(seed))
        sizes, union = write_case(os.path.join(arguments.output, name), blocks, configs)
        size = sum(sizes.values())
        total += size
        print("%s: %d blocks, %d configs, %d bytes, forwarding %d of 16" % (name, len(blocks), len(configs), size, len(union)))
        if name == "forwarding" and union != ALL_PAIRS:
            raise RuntimeError("forwarding case misses %s" % pair_text(ALL_PAIRS - union))
    print("wrote %d bytes under %s for ROWS %d" % (total, arguments.output, ROWS))
    return 0


if __name__ == "__main__":
    sys.exit(main())

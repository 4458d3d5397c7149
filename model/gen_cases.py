#!/usr/bin/env python3
"""Writes the testbench's case files from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefile  # noqa: E402
import dr_model  # noqa: E402
import events  # noqa: E402
import kalman  # noqa: E402

SIZES = (16, 6, 18)


class Case:
    def __init__(self, name, cells_per_tile):
        self.name = name
        self.cells_per_tile = cells_per_tile
        self.capacity = dr_model.capacity(cells_per_tile)
        self.rng = random.Random('%s/%d' % (name, cells_per_tile))
        self.config = kalman.default_config()
        self.items = []
        self.notes = []
        self.checks = []

    def check(self, description, test):
        """A property the case is built to have, tested on the model's result."""
        self.checks.append((description, test))

    def scaled(self, count):
        return max(1, count * self.capacity // 128)

    def event(self, records, gap=0):
        last = len(records) - 1
        for position, record in enumerate(records):
            self.items.append(('beat', int(position == 0), int(position == last), record))
        if gap:
            self.items.append(('gap', gap))

    def beat(self, sop, eop, record):
        self.items.append(('beat', sop, eop, record))

    def write(self, address, data):
        self.items.append(('cfg', address, data))

    def gap(self, cycles):
        self.items.append(('gap', cycles))

    def drain(self):
        self.items.append(('drain',))

    def dirty(self, record, others):
        """Fills the layers outside the hit mask, and sometimes bits 511 to 502, with data to be ignored."""
        mask = dr_model.hit_mask(record)
        for layer in range(dr_model.LAYERS):
            if not mask >> layer & 1:
                used = [dr_model.hit_id(other, layer) for other in others if dr_model.hit_mask(other) >> layer & 1]
                hit = self.rng.choice(used) if used else self.rng.randrange(4096)
                fields = hit | self.rng.getrandbits(44) << 12
                record &= ~(((1 << 56) - 1) << (56 * layer))
                record |= fields << (56 * layer)
        if self.rng.random() < 0.3:
            record |= self.rng.getrandbits(10) << dr_model.INDEX_LSB
        return record

    def realistic(self, size, **controls):
        return events.realistic_event(self.rng, self.config, size, **controls).records()


# Cases

def workload(case):
    case.notes.append('sustained heavy sharing, back-to-back events of full capacity')
    for _ in range(12):
        case.event(events.heavy_event(case.rng, case.config, case.capacity, case.cells_per_tile).records())
    case.drain()
    case.check('every tile refits in every sweep', lambda block: all(
        events.refits_in_every_tile(result, case.capacity, case.cells_per_tile) and len(result.sweeps) == 3
        for result in block.events))


def identical_tracks(case):
    case.notes.append('two candidates with the same six hit ids, residuals 5 and 9, in both orders')
    case.event(events.identical_pair(case.rng, case.config, 5, 9).records())
    case.event(events.identical_pair(case.rng, case.config, 9, 5).records())
    case.drain()
    case.check('one survivor each', lambda block: [result.survivors for result in block.events] == [[0], [1]])


def seq_128_1_128(case):
    sizes = (case.capacity, 1, case.capacity)
    case.notes.append('back-to-back events of %d, %d and %d candidates' % sizes)
    for size in sizes:
        case.event(case.realistic(size))
    case.drain()


def seq_100_10_10(case):
    sizes = (case.scaled(100), case.scaled(10), case.scaled(10))
    case.notes.append('back-to-back events of %d, %d and %d candidates' % sizes)
    for size in sizes:
        case.event(case.realistic(size))
    case.drain()


def heavy_pair(case):
    case.notes.append('two heavy-sharing events back to back')
    for _ in range(2):
        case.event(events.heavy_event(case.rng, case.config, case.capacity, case.cells_per_tile).records())
    case.drain()
    case.check('every tile refits in every sweep', lambda block: all(
        events.refits_in_every_tile(result, case.capacity, case.cells_per_tile) for result in block.events))


def config_mid_event(case):
    case.notes.append('LAYER_ERR[2] and min_hits written in the middle of a heavy event, '
                      'in use from the next event on')
    first = events.heavy_event(case.rng, case.config, case.capacity, case.cells_per_tile).records()
    middle = len(first) // 2
    for position, record in enumerate(first):
        if position == middle:
            case.write(dr_model.ADDR_LAYER_ERR + 8, 2 * case.config['layer_err'][2])
            case.write(dr_model.ADDR_CUTS, 0x35)
        case.beat(int(position == 0), int(position == len(first) - 1), record)
    for _ in range(2):
        case.event(events.heavy_event(case.rng, case.config, case.capacity, case.cells_per_tile).records())
    case.drain()
    case.check('new configuration from the second event on', lambda block: [
        (result.config['min_hits'], result.config['layer_err'][2]) for result in block.events] == [
        (4, case.config['layer_err'][2])] + [(5, 2 * case.config['layer_err'][2])] * 2)


def over_capacity(case):
    size = case.capacity + 2
    case.notes.append('an event of %d beats against a capacity of %d, then a normal event' % (size, case.capacity))
    case.event(case.realistic(size))
    case.event(case.realistic(case.scaled(20)))
    case.drain()
    case.check('first event truncated, second not', lambda block: [
        result.truncated for result in block.events] == [True, False])


def sop_inside(case):
    case.notes.append('a start flag inside an open event closes it as truncated')
    for position, record in enumerate(case.realistic(11)):
        case.beat(int(position == 0), 0, record)
    case.event(case.realistic(10))
    case.notes.append('a one-candidate event with three hits closed by a start flag, sent as a flagged empty beat')
    lone = events.Event(case.rng, case.config)
    lone.add(lone.hits_of(kalman.random_helix(case.rng)), mask=0b010101)
    case.beat(1, 0, lone.records()[0])
    case.event(case.realistic(4))
    case.drain()
    case.check('events 0 and 2 truncated, event 2 empty', lambda block: [
        result.truncated for result in block.events] == [True, False, True, False]
        and block.events[2].survivors == [])


def outside(case):
    case.notes.append('candidates before, between and after events are dropped')
    stray = case.realistic(6)
    case.beat(0, 0, stray[0])
    case.beat(0, 1, stray[1])
    case.event(case.realistic(8))
    case.beat(0, 0, stray[2])
    case.gap(5)
    case.beat(0, 0, stray[3])
    case.event(case.realistic(5))
    case.beat(0, 1, stray[4])
    case.beat(0, 0, stray[5])
    case.drain()
    case.check('six beats outside', lambda block: block.counters['CANDIDATES_OUTSIDE'] == 6)


def empty_event(case):
    case.notes.append('every candidate has three hits, so every track is dropped')
    event = events.Event(case.rng, case.config)
    for _ in range(5):
        event.add(event.hits_of(kalman.random_helix(case.rng)), mask=case.rng.choice((0b000111, 0b101010, 0b110001)))
    case.event(event.records())
    case.event(case.realistic(6))
    case.notes.append('min_hits raised to 6, and an event of five-hit candidates')
    case.write(dr_model.ADDR_CUTS, 0x36)
    event = events.Event(case.rng, case.config)
    for _ in range(4):
        event.true_track(missing=1)
    case.event(event.records())
    case.drain()
    case.check('events 0 and 2 empty', lambda block: [
        len(result.survivors) > 0 for result in block.events] == [False, True, False])


def late_winner(case):
    case.notes.append('losers refitted in the load pass whose winners reach them last in the next rotation')
    layouts = ((12, ((5, 9), (0, 1), (10, 11))), (case.capacity, ((5, 9), (3, case.capacity - 1), (40, 41))))
    for size, pairs in layouts:
        case.event(events.late_winner_event(case.rng, case.config, size, pairs).records())
    case.drain()
    case.check('losers refitted in sweep 1, nothing changes in sweep 2', lambda block: all(
        [sweep.refitted for sweep in result.sweeps] == [sorted(loser for loser, _ in pairs), []]
        for result, (_, pairs) in zip(block.events, layouts)))


def refit_one_tile(case):
    case.notes.append('16 neighbouring candidates in one tile change in each of three sweeps')
    case.event(events.refit_one_tile_event(case.rng, case.config, case.capacity, case.cells_per_tile).records())
    case.drain()
    last = 7 * case.cells_per_tile
    case.check('the last tile refits all of its pairs in every sweep', lambda block: [
        sorted(track for track in sweep.refitted if track >= last) for sweep in block.events[0].sweeps] == [
        list(range(last, last + 2 * (case.cells_per_tile // 2)))] * 3)


def pathological(case):
    case.notes.append('every track is refitted in every sweep and every track survives')
    for _ in range(3):
        case.event(events.pathological_event(case.rng, case.config, case.capacity).records())
    case.drain()
    case.check('every track refitted in every sweep, every track survives', lambda block: all(
        [sweep.refits for sweep in result.sweeps] == [case.capacity] * 3 and len(result.survivors) == case.capacity
        for result in block.events))


def full_back_to_back(case):
    case.notes.append('five pathological events back to back, for the interval and latency limits')
    for _ in range(5):
        case.event(events.pathological_event(case.rng, case.config, case.capacity).records())
    case.drain()
    case.check('every track refitted in every sweep, every track survives', lambda block: all(
        [sweep.refits for sweep in result.sweeps] == [case.capacity] * 3 and len(result.survivors) == case.capacity
        for result in block.events))


def lone_between_full(case):
    # 15 survivor reads fill the write queue and 20 more fall after the next event's last candidate
    lone = 35
    case.notes.append('pathological events with an event of %d lone tracks before each, whose survivors sit in'
                      % lone)
    case.notes.append('the first cells and are read while the next load ends')
    for number in range(7):
        if number % 2:
            case.event(case.realistic(lone, duplicate_share=0.0, fake_share=0.0, missing_share=0.0))
        else:
            case.event(events.pathological_event(case.rng, case.config, case.capacity).records())
    case.drain()
    case.check('every track survives, the full events refit every track in every sweep', lambda block: all(
        len(result.survivors) == len(result.candidates)
        and (len(result.candidates) == lone or [sweep.refits for sweep in result.sweeps] == [case.capacity] * 3)
        for result in block.events))


def random_small(case):
    case.notes.append('random small events with register writes between them, two of them clamped')
    case.notes.append('layers outside the hit mask carry random fields, with hit ids that other tracks use')
    case.notes.append('on that layer, and bits 511 to 502 of some candidates are random')
    writes = {8: 0x07, 14: 0x24, 20: 0x03, 25: 0x35}
    for number in range(30):
        if number in writes:
            case.write(dr_model.ADDR_CUTS, writes[number])
        size = case.rng.randint(1, 12)
        records = case.realistic(size, duplicate_share=case.rng.choice((0.0, 0.3, 0.5)), missing_share=0.4)
        case.event([case.dirty(record, records) for record in records], gap=case.rng.choice((0, 0, 0, 3, 40)))
    case.write(dr_model.ADDR_CUTS, 0x34)
    case.drain()


# Variance codes for layer_constants: in sixteen sets, every layer takes every bit length from 1 to 16
# once for phi and once for z, each code with random bits below its leading one
CONSTANT_SETS = tuple(
    (tuple((number + 5 * layer) % 16 + 1 for layer in range(dr_model.LAYERS)),
     tuple((number + 3 * layer + 8) % 16 + 1 for layer in range(dr_model.LAYERS)))
    for number in range(16))

# Radii of the random geometries, cm, and the default geometry's reference radius and half length, so
# that u = (r - 65.5) / 42.5 stays within 1.3 and w = u * u within the range of its field
RADIUS_RANGE = (15.0, 120.0)
RADIUS_GAP = 4.0
U_REFERENCE = (65.5, 42.5)

def variance_code(rng, length):
    return (1 << (length - 1)) | rng.getrandbits(length - 1)


def layer_words(rng, phi_lengths, z_lengths):
    """A random geometry of six layers at least RADIUS_GAP apart, and variance codes of the given lengths."""
    while True:
        radii = sorted(rng.uniform(*RADIUS_RANGE) for _ in range(dr_model.LAYERS))
        if min(outer - inner for inner, outer in zip(radii, radii[1:])) >= RADIUS_GAP:
            break
    geometry = [kalman.geometry_word((radius - U_REFERENCE[0]) / U_REFERENCE[1]) for radius in radii]
    errors = [variance_code(rng, z) << 16 | variance_code(rng, phi) for phi, z in zip(phi_lengths, z_lengths)]
    return geometry, errors


def borrowing_pairs(rng, config, size, first, shift, event=None):
    """Pairs of tracks in which each takes one or two hits of the other.

    Every second pair is two smearings of one helix, so the borrowed hits lie a few standard
    deviations off; the others are unrelated tracks, far off. A borrowed hit carries residual 4095 in
    the borrower's record and at most 255 in the owner's, so the borrower loses it in the load pass and
    is refitted without it; the later sweeps go as the refits turn out. The first removed layers of
    three neighbouring pairs run through all six, and the pairs take turns, moved on by `shift`, at
    one removal each, two removals for either track, and five-hit tracks with junk in the missing
    layer. A pair is drawn again until both of its tracks are refitted in the load pass.
    """
    event = event or events.Event(rng, config)
    records = []
    if first:
        records.append(event.add(event.hits_of(kalman.random_helix(rng))).record(config))
    for number in range((size - first) // 2):
        base = len(records) + shift
        taken = [base % dr_model.LAYERS]
        given = [(base + 1) % dr_model.LAYERS]
        masks = [dr_model.ALL_LAYERS, dr_model.ALL_LAYERS]
        kind = (number + shift) % 4
        if kind == 1:
            given.append((base + 3) % dr_model.LAYERS)
        elif kind == 2:
            taken.append((base + 4) % dr_model.LAYERS)
        elif kind == 3:
            masks = [dr_model.ALL_LAYERS & ~(1 << (base + 5) % dr_model.LAYERS),
                     dr_model.ALL_LAYERS & ~(1 << (base + 2) % dr_model.LAYERS)]
        while True:
            helix = kalman.random_helix(rng)
            tracks = [event.hits_of(helix if number % 2 else kalman.random_helix(rng)) for _ in range(2)]
            for layer in taken:
                tracks[0][layer] = tracks[1][layer]
            for layer in given:
                tracks[1][layer] = tracks[0][layer]
            pair = []
            for ids, mask, borrowed, lent in zip(tracks, masks, (taken, given), (given, taken)):
                record = event.add(ids, mask).record(config)
                codes = [dr_model.residual(record, layer) for layer in range(dr_model.LAYERS)]
                for layer in borrowed:
                    codes[layer] = kalman.RESIDUAL_MAX
                for layer in lent:
                    codes[layer] = min(codes[layer], 255)
                pair.append(dr_model.with_residuals(record, codes))
            result = dr_model.run_event(pair, 16, config)
            if sorted(result.sweeps[0].refitted) == [0, 1]:
                break
        records += pair
    while len(records) < size:
        records.append(event.add(event.hits_of(kalman.random_helix(rng))).record(config))
    refitted = list(range(first, first + 2 * ((size - first) // 2)))
    return records, refitted


def layer_constants(case):
    case.notes.append('sixteen sets of layer constants with random radii, in which every layer has variance '
                      'codes of every bit length for phi and z, each followed by an event of pairs of tracks '
                      'that take one or two hits of each other, so that every tile refits with each layer '
                      'removed first, some of the tracks with five hits')
    expected = []
    for number, (phi_lengths, z_lengths) in enumerate(CONSTANT_SETS):
        geometry, errors = layer_words(case.rng, phi_lengths, z_lengths)
        for layer in range(dr_model.LAYERS):
            case.write(dr_model.ADDR_LAYER_GEOM + 4 * layer, geometry[layer])
            case.write(dr_model.ADDR_LAYER_ERR + 4 * layer, errors[layer])
        config = dict(case.config, layer_geom=geometry, layer_err=errors)
        records, refitted = borrowing_pairs(case.rng, config, case.capacity, number % 2, number)
        records = [case.dirty(record, []) if dr_model.hit_mask(record) != dr_model.ALL_LAYERS else record
                   for record in records]
        case.event(records)
        expected.append(refitted)
    case.drain()
    case.check('every track of a pair refitted in sweep 1, in every tile', lambda block: all(
        sorted(result.sweeps[0].refitted) == refitted
        and len(result.sweeps[0].refits_per_tile) == case.capacity // case.cells_per_tile
        for result, refitted in zip(block.events, expected)))


def refits_by_tile(case):
    case.notes.append('in event k every track of tile k takes hits of its neighbour and is refitted in the load '
                      'pass, and no other tile refits, so that tile k receives its records back to back')
    expected = []
    for tile in range(case.capacity // case.cells_per_tile):
        first = tile * case.cells_per_tile
        event = events.Event(case.rng, case.config)
        records, refitted = borrowing_pairs(case.rng, case.config, case.cells_per_tile, 0, tile, event)
        others = [event.add(event.hits_of(kalman.random_helix(case.rng))).record(case.config)
                  for _ in range(case.capacity - case.cells_per_tile)]
        case.event(others[:first] + records + others[first:])
        expected.append([first + track for track in refitted])
    case.drain()
    case.check('only the tracks of tile k refitted in the load pass of event k', lambda block: all(
        sorted(result.sweeps[0].refitted) == refitted for result, refitted in zip(block.events, expected)))


def far_track(rng, config, event, layer, hit):
    """A track that takes `hit` on `layer` and lies so far from it that a refit without it leaves the
    layer at residual 4095. Tracks are drawn until that holds."""
    while True:
        ids = event.hits_of(kalman.random_helix(rng))
        ids[layer] = hit
        record = event.add(ids).record(config)
        codes = [dr_model.residual(record, other) for other in range(dr_model.LAYERS)]
        codes[layer] = kalman.RESIDUAL_MAX
        record = dr_model.with_residuals(record, codes)
        refitted = kalman.refit(record, dr_model.ALL_LAYERS & ~(1 << layer), config)
        if refitted[layer] == kalman.RESIDUAL_MAX:
            return record


def tied_groups(rng, config, size):
    """Six groups by index modulo six. The first track of group k owns a hit on layer k with residual
    4095, and every later track of the group takes that hit at 4095 too."""
    event = events.Event(rng, config)
    records = []
    for index in range(size):
        layer = index % dr_model.LAYERS
        if index < dr_model.LAYERS:
            ids = event.hits_of(kalman.random_helix(rng))
            record = event.add(ids).record(config)
            codes = [dr_model.residual(record, other) for other in range(dr_model.LAYERS)]
            codes[layer] = kalman.RESIDUAL_MAX
            records.append(dr_model.with_residuals(record, codes))
        else:
            records.append(far_track(rng, config, event, layer, dr_model.hit_id(records[layer], layer)))
    return records


def saturated_ties(case):
    case.notes.append('six groups of tracks tied at residual 4095 on one shared hit each')
    case.notes.append('all but the first of a group lose it by index in the load pass, and their refits leave '
                      'them at 4095, so the index decides again between every two tracks of a group in the '
                      'rotation')
    for _ in range(3):
        case.event(tied_groups(case.rng, case.config, case.capacity))
    case.drain()
    case.check('every track but the six owners refitted once, still at 4095, two sweeps', lambda block: all(
        len(result.sweeps) == 2
        and sorted(result.sweeps[0].refitted) == list(range(dr_model.LAYERS, case.capacity))
        and result.sweeps[1].refitted == []
        and all(result.residuals[track][track % dr_model.LAYERS] == kalman.RESIDUAL_MAX
                for track in range(dr_model.LAYERS, case.capacity))
        for result in block.events))


CASES = [
    ('workload', workload),
    ('identical_tracks', identical_tracks),
    ('seq_128_1_128', seq_128_1_128),
    ('seq_100_10_10', seq_100_10_10),
    ('heavy_pair', heavy_pair),
    ('config_mid_event', config_mid_event),
    ('over_capacity', over_capacity),
    ('sop_inside', sop_inside),
    ('outside', outside),
    ('empty_event', empty_event),
    ('late_winner', late_winner),
    ('refit_one_tile', refit_one_tile),
    ('pathological', pathological),
    ('full_back_to_back', full_back_to_back),
    ('lone_between_full', lone_between_full),
    ('random_small', random_small),
    ('layer_constants', layer_constants),
    ('refits_by_tile', refits_by_tile),
    ('saturated_ties', saturated_ties),
]


def event_lines(block):
    lines = []
    previous = 0
    for number, result in enumerate(block.events):
        interval, latency = result.estimates(block.cells_per_tile, previous)
        previous = len(result.survivors)
        refits = '/'.join(str(sweep.refits) for sweep in result.sweeps)
        per_tile = '/'.join(str(sweep.max_tile_refits) for sweep in result.sweeps)
        lines.append('event %d: %d candidates%s, %d losing hits in sweep 1, %d sweeps, refits %s '
                     '(most in one tile %s), %d survivors, interval at most %d and latency at most %d'
                     % (number, len(result.candidates), ' truncated' if result.truncated else '',
                        result.sweeps[0].losing_tracks, len(result.sweeps), refits, per_tile,
                        len(result.survivors), interval, latency))
    return lines


def write_case(folder, name, build, cells_per_tile):
    case = Case(name, cells_per_tile)
    build(case)
    block = dr_model.run_stimulus(case.items, cells_per_tile)
    for description, test in case.checks:
        if not test(block):
            raise AssertionError('%s at %d cells a tile: not %s' % (name, cells_per_tile, description))
    header = ['case %s, CELLS_PER_TILE %d, capacity %d' % (name, cells_per_tile, case.capacity)] + case.notes
    casefile.write_stim(os.path.join(folder, name + '.stim'), case.items, header)
    counters = [(counter, block.counters[counter]) for counter in dr_model.COUNTER_NAMES]
    casefile.write_exp(os.path.join(folder, name + '.exp'), block.output, counters,
                       header + ['count values are decimal'] + event_lines(block))
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--sizes', type=int, nargs='+', default=SIZES)
    parser.add_argument('--only', nargs='+', help='case names')
    arguments = parser.parse_args()

    for cells_per_tile in arguments.sizes:
        folder = os.path.join(arguments.out, 'c%d' % cells_per_tile)
        os.makedirs(folder, exist_ok=True)
        summary = [casefile.GENERATED_LINE]
        for name, build in CASES:
            if arguments.only and name not in arguments.only:
                continue
            block = write_case(folder, name, build, cells_per_tile)
            survivors = sum(len(result.survivors) for result in block.events)
            summary.append('%-18s %3d events %5d beats out %5d survivors' % (
                name, len(block.events), len(block.output), survivors))
            summary += ['    ' + line for line in event_lines(block)]
        if not arguments.only:
            with open(os.path.join(folder, 'summary.txt'), 'w') as handle:
                handle.write('\n'.join(summary) + '\n')
        print('\n'.join(line for line in summary[1:] if not line.startswith(' ')))


if __name__ == '__main__':
    main()

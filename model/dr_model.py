"""Event-level reference model of the duplicate-removal block."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kalman  # noqa: E402

LAYERS = 6
INBUF_DEPTH = 8
ALL_LAYERS = (1 << LAYERS) - 1

# Throughput bound constants (cycles)
ENGINE_LATENCY = 24
ENGINE_INTERVAL = 4
REFIT_OVERHEAD = 11
IDLE_WAIT = 2
WRITE_QUEUE = 15

# Register map
ADDR_ID = 0x000
ADDR_PARAMS = 0x004
ADDR_CUTS = 0x008
ADDR_STATUS = 0x00C
ADDR_LAYER_GEOM = 0x010
ADDR_LAYER_ERR = 0x030
COUNTERS = [
    (0x080, 'EVENTS_IN'),
    (0x084, 'CANDIDATES_IN'),
    (0x088, 'CANDIDATES_DROPPED'),
    (0x08C, 'CANDIDATES_OUTSIDE'),
    (0x090, 'EVENTS_TRUNCATED'),
    (0x094, 'EVENTS_OUT'),
    (0x098, 'SURVIVORS_OUT'),
    (0x09C, 'REFITS_ONE'),
    (0x0A0, 'REFITS_TWO'),
    (0x0A4, 'SWEEPS'),
]
COUNTER_NAMES = [name for _, name in COUNTERS]

# Record fields
MASK_LSB = 336
INDEX_LSB = 502
EMPTY_BIT = 510
TRUNCATED_BIT = 511
RECORD_MASK = (1 << 512) - 1


def popcount(value):
    return bin(value).count('1')


def capacity(cells_per_tile):
    return 8 * cells_per_tile


def hit_id(record, layer):
    return (record >> (56 * layer)) & 0xFFF


def residual(record, layer):
    return (record >> (56 * layer + 44)) & 0xFFF


def hit_mask(record):
    return (record >> MASK_LSB) & ALL_LAYERS


def with_residuals(record, residuals):
    for layer, value in enumerate(residuals):
        shift = 56 * layer + 44
        record &= ~(0xFFF << shift)
        record |= (value & 0xFFF) << shift
    return record


def with_mask(record, mask):
    record &= ~(ALL_LAYERS << MASK_LSB)
    return record | (mask & ALL_LAYERS) << MASK_LSB


def survivor_beat(record, residuals, kept, index, truncated):
    beat = with_mask(with_residuals(record, residuals), kept)
    beat &= (1 << INDEX_LSB) - 1
    beat |= index << INDEX_LSB
    beat |= int(truncated) << TRUNCATED_BIT
    return beat


def empty_beat(truncated):
    return 1 << EMPTY_BIT | int(truncated) << TRUNCATED_BIT


def removed_hits(original, kept):
    return popcount(original & ~kept)


class Registers:
    """AXI-visible configuration, as written so far."""

    def __init__(self):
        defaults = kalman.default_config()
        self.layer_geom = list(defaults['layer_geom'])
        self.layer_err = list(defaults['layer_err'])
        self.min_hits = 4
        self.max_sweeps = 3

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CUTS:
            self.min_hits = min(6, max(4, data & 0x7))
            self.max_sweeps = min(3, max(1, (data >> 4) & 0x3))
        elif ADDR_LAYER_GEOM <= address < ADDR_LAYER_GEOM + 4 * LAYERS and address % 4 == 0:
            self.layer_geom[(address - ADDR_LAYER_GEOM) // 4] = data
        elif ADDR_LAYER_ERR <= address < ADDR_LAYER_ERR + 4 * LAYERS and address % 4 == 0:
            self.layer_err[(address - ADDR_LAYER_ERR) // 4] = data
        else:
            # Counter clears depend on timing, so the cases never write them
            raise ValueError('no event-level meaning for a write to 0x%03x' % address)

    def snapshot(self):
        return {
            'layer_geom': list(self.layer_geom),
            'layer_err': list(self.layer_err),
            'min_hits': self.min_hits,
            'max_sweeps': self.max_sweeps,
        }


class SweepFigures:
    def __init__(self, number):
        self.number = number
        self.refits = 0
        self.refits_per_tile = {}
        self.removed = {0: 0, 1: 0, 2: 0}
        self.losing_tracks = 0
        self.dropped = 0
        self.refitted = []
        self.kept = []

    @property
    def max_tile_refits(self):
        return max(self.refits_per_tile.values(), default=0)

    def refit_wait(self):
        """Cycles from the sweep's last final mask to the end of its refits."""
        if self.refits == 0:
            return IDLE_WAIT
        if self.number == 1:
            # The busiest tile's cells become final at least a cycle apart in the load pass
            spread = (ENGINE_INTERVAL - 1) * (self.max_tile_refits - 1)
        else:
            spread = max(self.refits - 1, ENGINE_INTERVAL * (self.max_tile_refits - 1))
        return ENGINE_LATENCY + REFIT_OVERHEAD + spread


def ring_length(cells_per_tile):
    """Cells plus the boundary registers between tiles and in the turns."""
    return 8 * (cells_per_tile + 1) + 4


class EventResult:
    def __init__(self, candidates, truncated, config):
        self.candidates = candidates
        self.truncated = truncated
        self.config = config
        self.sweeps = []
        self.survivors = []
        self.beats = []
        self.kept = {}
        self.residuals = {}

    def estimates(self, cells_per_tile, previous_survivors):
        """Bounds on the interval from the previous event and the latency from the last candidate
        to the last survivor, from the specification's throughput formulas."""
        ring = ring_length(cells_per_tile)
        sweeps = self.sweeps[0].refit_wait() + sum(ring + 4 + sweep.refit_wait() for sweep in self.sweeps[1:])
        stops = max(0, previous_survivors - WRITE_QUEUE)
        held = min(stops, max(0, ring - len(self.candidates) + INBUF_DEPTH))
        interval = len(self.candidates) + stops + ring + 1 + sweeps
        latency = 2 * ring + 18 + held + sweeps
        return interval, latency


def run_event(records, cells_per_tile, config, truncated=False):
    """Duplicate removal on one event's stored candidates."""
    result = EventResult(records, truncated, config)
    count = len(records)
    original = [hit_mask(record) for record in records]
    ids = [[hit_id(record, layer) for layer in range(LAYERS)] for record in records]
    residuals = [[residual(record, layer) for layer in range(LAYERS)] for record in records]
    fit = list(original)
    previous = list(original)
    alive = [True] * count
    min_hits = config['min_hits']

    for number in range(1, config['max_sweeps'] + 1):
        sweep = SweepFigures(number)
        result.sweeps.append(sweep)

        # Claims with the alive set and residuals at sweep start
        kept = [original[track] if alive[track] else 0 for track in range(count)]
        for layer in range(LAYERS):
            holders = {}
            for track in range(count):
                if alive[track] and original[track] >> layer & 1:
                    holders.setdefault(ids[track][layer], []).append(track)
            for tracks in holders.values():
                winner = min(tracks, key=lambda track: (residuals[track][layer], track))
                for track in tracks:
                    if track != winner:
                        kept[track] &= ~(1 << layer)

        # Refits on final masks, taken over at sweep end
        pending = {}
        for track in range(count):
            if not alive[track]:
                continue
            if kept[track] != original[track]:
                sweep.losing_tracks += 1
            if kept[track] != fit[track] and popcount(kept[track]) >= min_hits:
                pending[track] = kalman.refit(records[track], kept[track], config)
                fit[track] = kept[track]
                tile = track // cells_per_tile
                sweep.refits += 1
                sweep.refitted.append(track)
                sweep.refits_per_tile[tile] = sweep.refits_per_tile.get(tile, 0) + 1
                sweep.removed[removed_hits(original[track], kept[track])] += 1
        for track, values in pending.items():
            residuals[track] = list(values)

        # Drops and the change test
        changed = False
        for track in range(count):
            if not alive[track]:
                continue
            if kept[track] != previous[track]:
                changed = True
            if popcount(kept[track]) < min_hits:
                alive[track] = False
                changed = True
                sweep.dropped += 1
        previous = kept
        sweep.kept = list(kept)
        if not changed:
            break

    # Drain in descending index order
    for track in reversed(range(count)):
        if alive[track]:
            result.survivors.append(track)
            result.kept[track] = previous[track]
            result.residuals[track] = residuals[track]
            beat = survivor_beat(records[track], residuals[track], previous[track], track, truncated)
            result.beats.append(beat)
    if not result.survivors:
        result.beats.append(empty_beat(truncated))
    return result


class Block:
    """The block seen from its ports: candidate beats and register writes in, survivor beats out."""

    def __init__(self, cells_per_tile=16):
        self.cells_per_tile = cells_per_tile
        self.capacity = capacity(cells_per_tile)
        self.registers = Registers()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.events = []
        self.output = []
        self._open = None

    def write(self, address, data):
        self.registers.write(address, data)

    def beat(self, sop, eop, data):
        if sop:
            if self._open is not None:
                self._open['truncated'] = True
                self._close()
            self._open = {'records': [], 'truncated': False, 'config': self.registers.snapshot()}
            self.counters['EVENTS_IN'] += 1
        elif self._open is None:
            self.counters['CANDIDATES_OUTSIDE'] += 1
            return
        if len(self._open['records']) < self.capacity:
            self._open['records'].append(data & RECORD_MASK)
            self.counters['CANDIDATES_IN'] += 1
        else:
            self._open['truncated'] = True
            self.counters['CANDIDATES_DROPPED'] += 1
        if eop:
            self._close()

    def _close(self):
        event = self._open
        self._open = None
        result = run_event(event['records'], self.cells_per_tile, event['config'], event['truncated'])
        self.events.append(result)
        self.counters['EVENTS_TRUNCATED'] += int(event['truncated'])
        self.counters['EVENTS_OUT'] += 1
        self.counters['SURVIVORS_OUT'] += len(result.survivors)
        self.counters['SWEEPS'] += len(result.sweeps)
        for sweep in result.sweeps:
            self.counters['REFITS_ONE'] += sweep.removed[1]
            self.counters['REFITS_TWO'] += sweep.removed[2]
        last = len(result.beats) - 1
        for position, beat in enumerate(result.beats):
            self.output.append((int(position == 0), int(position == last), beat))


def run_stimulus(items, cells_per_tile=16):
    """Feeds stimulus items (as in a .stim file) to a fresh block."""
    block = Block(cells_per_tile)
    for item in items:
        if item[0] == 'beat':
            block.beat(*item[1:])
        elif item[0] == 'cfg':
            block.write(*item[1:])
    return block

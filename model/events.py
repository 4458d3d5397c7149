"""Candidate events for the testbench: realistic tracks, duplicates and hand-built patterns."""

import math
import random

import dr_model
import kalman

LAYERS = dr_model.LAYERS
ALL_LAYERS = dr_model.ALL_LAYERS


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


class Candidate:
    def __init__(self, ids, phi, z, mask, residuals=None):
        self.ids = list(ids)
        self.phi = list(phi)
        self.z = list(z)
        self.mask = mask
        self.residuals = residuals
        self._record = None

    def record(self, config):
        if self._record is None:
            self._record = finder_record(self.phi, self.z, self.ids, self.mask, config)
            if self.residuals is not None:
                self._record = dr_model.with_residuals(self._record, self.residuals)
        return self._record


_finder_cache = {}


def finder_record(phi, z, ids, mask, config):
    """The finder's record; the fit does not depend on the hit ids, so it is kept per coordinate set."""
    key = (tuple(phi), tuple(z), mask, tuple(config['layer_geom']), tuple(config['layer_err']))
    if key not in _finder_cache:
        _finder_cache[key] = kalman.finder_record(phi, z, [0] * LAYERS, mask, config)
    record = _finder_cache[key]
    for layer in range(LAYERS):
        if mask >> layer & 1:
            record |= (ids[layer] & 0xFFF) << (56 * layer)
    return record


class Event:
    """Hit table and candidates of one event; candidates that share a hit share its id and coordinates."""

    def __init__(self, rng, config):
        self.rng = rng
        self.config = config
        self.next_id = [rng.randrange(4096) for _ in range(LAYERS)]
        self.hits = [dict() for _ in range(LAYERS)]
        self.candidates = []
        layers = kalman.Layers(config)
        self.sigma = list(zip(*(
            [math.sqrt(value) for value in kalman.float_variances(layers, block)] for block in ('phi', 'z'))))

    def new_hit(self, layer, phi, z):
        while True:
            hit = self.next_id[layer]
            self.next_id[layer] = (hit + 1) % 4096
            if hit not in self.hits[layer]:
                break
        self.hits[layer][hit] = (clamp16(phi), clamp16(z))
        return hit

    def hits_of(self, helix, noise=1.0):
        """New hits along a helix, smeared by `noise` standard deviations."""
        phi, z = kalman.track_hits(helix, self.config)
        ids = []
        for layer in range(LAYERS):
            phi_sigma, z_sigma = self.sigma[layer]
            ids.append(self.new_hit(layer, phi[layer] + self.rng.gauss(0, phi_sigma * noise),
                                    z[layer] + self.rng.gauss(0, z_sigma * noise)))
        return ids

    def add(self, ids, mask=ALL_LAYERS, residuals=None):
        valid = [mask >> layer & 1 for layer in range(LAYERS)]
        phi = [self.hits[layer][ids[layer]][0] if valid[layer] else 0 for layer in range(LAYERS)]
        z = [self.hits[layer][ids[layer]][1] if valid[layer] else 0 for layer in range(LAYERS)]
        ids = [ids[layer] if valid[layer] else 0 for layer in range(LAYERS)]
        candidate = Candidate(ids, phi, z, mask, residuals)
        self.candidates.append(candidate)
        return candidate

    def records(self):
        return [candidate.record(self.config) for candidate in self.candidates]

    # Track kinds

    def true_track(self, missing=0):
        helix = kalman.random_helix(self.rng)
        ids = self.hits_of(helix)
        mask = ALL_LAYERS
        for layer in self.rng.sample(range(LAYERS), missing):
            mask &= ~(1 << layer)
        self.add(ids, mask)
        return helix, ids, mask

    def duplicate(self, parent, shared, noise=3.0):
        """A candidate that takes `shared` hits of its parent and finds its own, `noise` sigma off, elsewhere."""
        helix, parent_ids, parent_mask = parent
        layers = [layer for layer in range(LAYERS) if parent_mask >> layer & 1]
        keep = set(self.rng.sample(layers, min(shared, len(layers))))
        other = self.hits_of(helix, noise)
        return self.add([parent_ids[layer] if layer in keep else other[layer] for layer in range(LAYERS)])

    def fake_track(self, borrowed=1):
        """Hits far from any helix, a few of them taken from candidates already in the event."""
        ids = self.hits_of(kalman.random_helix(self.rng), noise=30.0)
        donors = [candidate for candidate in self.candidates if candidate.mask == ALL_LAYERS]
        for layer in self.rng.sample(range(LAYERS), borrowed if donors else 0):
            ids[layer] = self.rng.choice(donors).ids[layer]
        return self.add(ids)


def realistic_event(rng, config, size, duplicate_share=0.35, fake_share=0.05, missing_share=0.1):
    event = Event(rng, config)
    duplicates = int(round(size * duplicate_share))
    fakes = int(round(size * fake_share))
    trues = max(1, size - duplicates - fakes)
    parents = [event.true_track(1 if rng.random() < missing_share else 0) for _ in range(trues)]
    for _ in range(size - trues - fakes):
        event.duplicate(rng.choice(parents), rng.choice((3, 4, 5)))
    while len(event.candidates) < size:
        event.fake_track(rng.choice((0, 1, 2)))
    rng.shuffle(event.candidates)
    return event


def identical_pair(rng, config, first_residual, second_residual):
    event = Event(rng, config)
    ids = event.hits_of(kalman.random_helix(rng))
    event.add(ids, residuals=[first_residual] * LAYERS)
    event.add(ids, residuals=[second_residual] * LAYERS)
    return event


def late_winner_event(rng, config, size, pairs):
    """Independent tracks in which each loser carries one hit of its winner on some layer."""
    event = Event(rng, config)
    tracks = [event.hits_of(kalman.random_helix(rng)) for _ in range(size)]
    for loser, winner in pairs:
        layer = rng.randrange(LAYERS)
        tracks[loser][layer] = tracks[winner][layer]
    for ids in tracks:
        event.add(ids)
    return event


# Oscillating pairs

class Group:
    """A few candidates whose hits are shared among themselves only."""

    def __init__(self, candidates):
        self.candidates = candidates

    def place(self, event):
        """Copies the group into an event with fresh hit ids and returns the copies."""
        renamed = [dict() for _ in range(LAYERS)]
        copies = []
        for candidate in self.candidates:
            ids = []
            for layer in range(LAYERS):
                old = candidate.ids[layer]
                if candidate.mask >> layer & 1 and old not in renamed[layer]:
                    renamed[layer][old] = event.new_hit(layer, candidate.phi[layer], candidate.z[layer])
                ids.append(renamed[layer].get(old, 0))
            copies.append(event.add(ids, candidate.mask, candidate.residuals))
        return copies


def search_pairs(config, count, seed='oscillating pairs'):
    """Pairs of close tracks sharing three hits that both change their kept mask in each of three sweeps.

    The finder residuals are drawn at random, so the load pass splits the shared hits in a way that
    the refits then overturn twice. The search is seeded, so the pool is the same on every run.
    """
    rng = random.Random(seed)
    pairs = []
    while len(pairs) < count:
        event = Event(rng, config)
        helix = kalman.random_helix(rng)
        tracks = [event.hits_of(helix) for _ in range(2)]
        for layer in rng.sample(range(LAYERS), 3):
            tracks[1][layer] = tracks[0][layer]
        for ids in tracks:
            event.add(ids, residuals=[rng.randrange(256) for _ in range(LAYERS)])
        result = dr_model.run_event(event.records(), 16, config)
        if len(result.survivors) == 2 and len(result.sweeps) == 3 and all(
                len(sweep.refitted) == 2 for sweep in result.sweeps):
            pairs.append(Group(event.candidates))
    return pairs


_pair_pool = {}


def pair_pool(config):
    key = repr(sorted(config.items()))
    if key not in _pair_pool:
        _pair_pool[key] = search_pairs(config, 16)
    return _pair_pool[key]


# Heavy sharing

def heavy_mix(rng, config, size, planted_starts, winners, losers, crossings):
    """True tracks, some with duplicates and some crossing, and oscillating pairs at the given indices.

    A winning duplicate shares five hits with its parent and usually takes some of them before it is
    dropped, so the parent is refitted in sweep 1 and wins them back in sweep 2. A losing duplicate
    shares three hits and finds poor hits elsewhere, so it loses them and is dropped. A crossing track
    passes through the hit of the true track before it on one layer, so one of the two loses that hit.
    """
    event = Event(rng, config)
    pool = pair_pool(config)
    planted = {}
    for start in planted_starts:
        for offset, candidate in enumerate(rng.choice(pool).place(event)):
            planted[start + offset] = candidate
    event.candidates = []

    free = size - len(planted)
    winners = min(winners, free // 2)
    losers = min(losers, (free - 2 * winners) // 2)
    helices = [kalman.random_helix(rng) for _ in range(free - winners - losers)]

    # Crossings: each taker is moved to pass through the track before it on one layer, and the two
    # share the hit there
    crossed = []
    first = max(1, len(helices) - crossings)
    for taker in range(first, len(helices)):
        layer = rng.randrange(LAYERS)
        donor_phi, donor_z = kalman.track_hits(helices[taker - 1], config)
        taker_phi, taker_z = kalman.track_hits(helices[taker], config)
        helices[taker][0] += donor_phi[layer] - taker_phi[layer]
        helices[taker][3] += donor_z[layer] - taker_z[layer]
        crossed.append((taker, layer))
    parents = [event.hits_of(helix) for helix in helices]
    for taker, layer in crossed:
        parents[taker][layer] = parents[taker - 1][layer]
    candidates = [event.add(ids) for ids in parents]
    for number in range(winners + losers):
        parent = (helices[number], parents[number], ALL_LAYERS)
        if number < winners:
            candidates.append(event.duplicate(parent, 5, noise=1.5))
        else:
            candidates.append(event.duplicate(parent, 3, noise=8.0))
    rng.shuffle(candidates)

    others = iter(candidates)
    event.candidates = [planted[index] if index in planted else next(others) for index in range(size)]
    return event


def figures(event, cells_per_tile):
    return dr_model.run_event(event.records(), cells_per_tile, event.config)


def refits_in_every_tile(result, size, cells_per_tile):
    tiles = size // cells_per_tile
    return all(len(sweep.refits_per_tile) == tiles for sweep in result.sweeps)


def heavy_event(rng, config, size, cells_per_tile, attempts=20):
    """Heavy sharing: about half the tracks lose hits in sweep 1, every tile refits in every sweep,
    and about 80 of 128 tracks survive.

    Events are drawn until one meets those figures, scaled to the size, or the closest is taken.
    The oscillating pair in each tile sets a floor of two refits a tile in sweeps 2 and 3.
    """
    tiles = size // cells_per_tile
    scale = size / 128
    targets = {
        'survivors': (76 * scale, 84 * scale),
        'first': (58 * scale, 70 * scale),
        'second': (max(16 * scale, 2 * tiles), max(44 * scale, 2 * tiles + 8)),
    }
    best = None
    for _ in range(attempts):
        starts = [tile * cells_per_tile + rng.randrange(cells_per_tile - 1) for tile in range(tiles)]
        event = heavy_mix(rng, config, size, starts, round(16 * scale), round(36 * scale), round(28 * scale))
        result = figures(event, cells_per_tile)
        if len(result.sweeps) < 3 or not refits_in_every_tile(result, size, cells_per_tile):
            continue
        measured = {'survivors': len(result.survivors), 'first': result.sweeps[0].refits,
                    'second': result.sweeps[1].refits}
        miss = sum(max(low - measured[key], measured[key] - high, 0) / high for key, (low, high) in targets.items())
        if best is None or miss < best[0]:
            best = (miss, event)
        if miss == 0:
            break
    return best[1]


def refit_one_tile_event(rng, config, size, cells_per_tile, attempts=20):
    """The last tile of the ring filled with oscillating pairs, the rest an ordinary event with about
    80 of 128 surviving. The last tile is the worst place, since its load-pass refits start last."""
    tile = size // cells_per_tile - 1
    starts = [tile * cells_per_tile + 2 * pair for pair in range(cells_per_tile // 2)]
    scale = size / 128
    best = None
    for _ in range(attempts):
        event = heavy_mix(rng, config, size, starts, round(16 * scale), round(36 * scale), round(20 * scale))
        result = figures(event, cells_per_tile)
        busy = [sweep.refits_per_tile.get(tile, 0) for sweep in result.sweeps]
        if busy != [2 * (cells_per_tile // 2)] * 3:
            continue
        miss = abs(len(result.survivors) - 80 * scale)
        if best is None or miss < best[0]:
            best = (miss, event)
        if miss <= 3 * scale:
            break
    return best[1]


def pathological_event(rng, config, size):
    """Oscillating pairs only, so every track is refitted in every sweep and every track survives."""
    return heavy_mix(rng, config, size, range(0, size - 1, 2), 0, 0, 0)

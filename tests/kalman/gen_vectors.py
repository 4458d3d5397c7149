#!/usr/bin/env python3
"""Writes the Kalman engine's test vectors from the refit model (tests/kalman/vectors.txt)."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import kalman  # noqa: E402

TRACK_W = 7


def config_beat(cfg):
    beat = 0
    for k in range(kalman.LAYERS):
        beat |= (cfg['layer_geom'][k] & 0xFFFFFFFF) << (32 * k)
        beat |= (cfg['layer_err'][k] & 0xFFFFFFFF) << (192 + 32 * k)
    beat |= (cfg['min_hits'] & 0x7) << 384
    beat |= (cfg['max_sweeps'] & 0x3) << 388
    return beat


def random_config(rng, spread=1.0):
    """Layer positions in [-1, 1] and variances over a wide range."""
    u = sorted(rng.uniform(-1.0, 1.0) * spread for _ in range(kalman.LAYERS))
    phi = [rng.choice([1.0, 4.0, 16.0, 64.0, 400.0, 3000.0]) * rng.uniform(0.5, 2.0) for _ in u]
    z = [rng.choice([16.0, 64.0, 1024.0, 4096.0]) * rng.uniform(0.5, 2.0) for _ in u]
    return {
        'layer_geom': [kalman.geometry_word(value) for value in u],
        'layer_err': [kalman.error_word(p, q) for p, q in zip(phi, z)],
        'min_hits': 4,
        'max_sweeps': 3,
    }


def close_layers_config():
    """Two outer layers nearly on top of each other, so removing others leaves a near-singular fit."""
    u = [-1.0, -0.05, 0.0, 0.05, 0.995, 1.0]
    return {
        'layer_geom': [kalman.geometry_word(value) for value in u],
        'layer_err': [kalman.error_word(16.0, 64.0) for _ in u],
        'min_hits': 4,
        'max_sweeps': 3,
    }


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.counts = {'refits': 0, 'one': 0, 'two': 0, 'none': 0, 'over': 0, 'fallback': 0, 'saturated': 0}

    def config(self, cfg):
        self.cfg = cfg
        self.lines.append('cfg %0128x' % config_beat(cfg))

    def gap(self):
        # mostly the shortest spacing, so that every arrival phase and back-to-back refits occur
        return self.rng.choice([3, 3, 3, 4, 5, 6, 9])

    def refit(self, record, keep):
        detail = kalman.refit_detail(record, keep, self.cfg)
        codes = detail['codes']
        expected = 0
        for k, code in enumerate(codes):
            expected |= code << (12 * k)
        track = self.rng.getrandbits(TRACK_W)
        self.lines.append('refit %d %02x %02x %0128x %018x' % (self.gap(), track, keep, record, expected))
        removed = len(detail['removed'])
        self.counts['refits'] += 1
        self.counts[{0: 'none', 1: 'one', 2: 'two'}.get(removed, 'over')] += 1
        self.counts['fallback'] += detail['fallback']
        self.counts['saturated'] += any(code == kalman.RESIDUAL_MAX for code in codes)


def finder_case(writer, rng, offset_scale=3.0, hits_choice=(6, 6, 5)):
    cfg = writer.cfg
    count = rng.choice(hits_choice)
    hits = sorted(rng.sample(range(kalman.LAYERS), count))
    mask = sum(1 << k for k in hits)
    removed = rng.sample(hits, rng.choice([1, 2]) if count >= 6 else 1)
    phi, z = kalman.track_hits(kalman.random_helix(rng), cfg, rng)
    layers = kalman.Layers(cfg)
    for k in removed:
        phi_sigma = max(1, layers.phi_variance[k]) ** 0.5 / 2
        z_sigma = max(1, layers.z_variance[k]) ** 0.5 / 2
        phi[k] = max(-32768, min(32767, phi[k] + round(rng.gauss(0.0, offset_scale * phi_sigma))))
        z[k] = max(-32768, min(32767, z[k] + round(rng.gauss(0.0, offset_scale * z_sigma))))
    ids = [rng.getrandbits(12) for _ in range(kalman.LAYERS)]
    record = kalman.finder_record(phi, z, ids, mask, cfg)
    keep = mask & ~sum(1 << k for k in removed)
    # bits outside the original mask mean nothing
    keep |= rng.getrandbits(6) & ~mask
    writer.refit(record, keep)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--output', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), 'vectors.txt'))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    writer = Writer(rng)

    # one- and two-hit removals from finder records, default layers
    writer.config(kalman.default_config())
    for _ in range(1500):
        finder_case(writer, rng)

    # other layer constants
    for spread in (1.0, 0.6, 1.3):
        writer.config(random_config(rng, spread))
        for _ in range(250):
            finder_case(writer, rng)

    # near-singular: the two outer layers almost coincide
    writer.config(close_layers_config())
    for _ in range(200):
        finder_case(writer, rng)

    # wrong hits far away: saturated residuals
    writer.config(kalman.default_config())
    for _ in range(200):
        finder_case(writer, rng, offset_scale=400.0)

    # nothing removed, or more than two
    for _ in range(100):
        hits = sorted(rng.sample(range(kalman.LAYERS), rng.choice([3, 4, 5, 6])))
        mask = sum(1 << k for k in hits)
        phi, z = kalman.track_hits(kalman.random_helix(rng), writer.cfg, rng)
        record = kalman.finder_record(phi, z, [0] * kalman.LAYERS, mask, writer.cfg)
        dropped = rng.sample(hits, rng.choice([0, 3, len(hits)]))
        writer.refit(record, mask & ~sum(1 << k for k in dropped))

    # covariance fields that no finder would write: non-positive and tiny determinants
    for _ in range(300):
        phi, z = kalman.track_hits(kalman.random_helix(rng), writer.cfg, rng)
        record = kalman.finder_record(phi, z, [0] * kalman.LAYERS, 0x3F, writer.cfg)
        for name in ('phi_c00', 'phi_c11', 'phi_c22', 'phi_c01', 'phi_c02', 'phi_c12', 'z_c00', 'z_c11', 'z_c01',
                     'phi_exponent', 'z_exponent'):
            if rng.random() < 0.3:
                _, width, signed = kalman.FIELD[name]
                value = rng.getrandbits(width)
                record = kalman.put_field(record, name, value)
        writer.refit(record, 0x3F & ~sum(1 << k for k in rng.sample(range(6), rng.choice([1, 2]))))

    # random records and masks under random layer constants
    writer.config(random_config(rng))
    for _ in range(400):
        writer.refit(rng.getrandbits(512) & ((1 << 502) - 1), rng.getrandbits(6))

    with open(args.output, 'w') as handle:
        handle.write('# Generated by tests/kalman/gen_vectors.py --seed %d from model/kalman.py; do not edit.\n'
                     % args.seed)
        handle.write('# %s\n' % ', '.join('%s %d' % item for item in writer.counts.items()))
        handle.write('# cfg BEAT | refit GAP TRACK KEPT RECORD RESIDUALS\n')
        for line in writer.lines:
            handle.write(line + '\n')
    print(', '.join('%s %d' % item for item in writer.counts.items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())

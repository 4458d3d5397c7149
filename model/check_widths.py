#!/usr/bin/env python3
"""Every one-hit and two-hit removal of the fixed-point refit against a double-precision fit."""

import argparse
import itertools
import math
import random
import sys

import kalman


def exact_residuals(phi, z, kept, cfg):
    layers = kalman.Layers(cfg)
    result = []
    for block, values in (('phi', phi), ('z', z)):
        rows = kalman.float_rows(layers, block)
        helix, _ = kalman.least_squares(rows, kalman.float_variances(layers, block), values, kept)
        result.append([values[k] - sum(a * b for a, b in zip(helix, rows[k])) for k in range(kalman.LAYERS)])
    return result


def spreads(hits, kept, cfg):
    """Standard deviation of each layer's refitted residual: sqrt(V) when kept, sqrt(V + h C h) when removed."""
    layers = kalman.Layers(cfg)
    result = {}
    for block in ('phi', 'z'):
        rows = kalman.float_rows(layers, block)
        variances = kalman.float_variances(layers, block)
        _, refitted = kalman.least_squares(rows, variances, [0.0] * kalman.LAYERS, kept)
        result[block] = [math.sqrt(variances[k] + (0.0 if k in kept else kalman.projected_variance(rows[k], refitted)))
                         for k in range(kalman.LAYERS)]
    return result


def geometries():
    for count in (6, 5):
        for hits in itertools.combinations(range(kalman.LAYERS), count):
            for removed in kalman.removals(list(hits)):
                yield list(hits), list(removed)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def check(tracks, seed, offset, cfg):
    rng = random.Random(seed)
    rows = []
    for hits, removed in geometries():
        mask = sum(1 << k for k in hits)
        keep = mask & ~sum(1 << k for k in removed)
        kept = [k for k in hits if k not in removed]
        sigma = spreads(hits, kept, cfg)
        kept_error = []
        removed_error = []
        code_error = []
        fallbacks = 0
        for _ in range(tracks):
            phi, z = kalman.track_hits(kalman.random_helix(rng), cfg, rng)
            # A removed hit is often the wrong one: shift it by a few standard deviations
            for layer in removed:
                phi[layer] += round(rng.gauss(0.0, offset * sigma['phi'][layer] / 2))
                z[layer] += round(rng.gauss(0.0, offset * sigma['z'][layer] / 2))
            record = kalman.finder_record(phi, z, list(range(kalman.LAYERS)), mask, cfg)
            detail = kalman.refit_detail(record, keep, cfg)
            if detail['fallback']:
                fallbacks += 1
                continue
            exact_phi, exact_z = exact_residuals(phi, z, kept, cfg)
            scale = float(1 << kalman.RESIDUAL_FRACTION)
            layers = kalman.Layers(cfg)
            for layer in hits:
                errors = (abs(detail['phi'][layer] / scale - exact_phi[layer]) / sigma['phi'][layer],
                          abs(detail['z'][layer] / scale - exact_z[layer]) / sigma['z'][layer])
                (removed_error if layer in removed else kept_error).extend(errors)
                exact_code = kalman.residual_code(round(exact_phi[layer] * scale), round(exact_z[layer] * scale),
                                                  layers.phi_shift[layer], layers.z_shift[layer])
                code_error.append(abs(detail['codes'][layer] - exact_code))
        rows.append({'hits': hits, 'removed': removed, 'kept_max': max(kept_error, default=0.0),
                     'kept_p99': percentile(kept_error, 0.99) if kept_error else 0.0,
                     'removed_max': max(removed_error, default=0.0),
                     'removed_p99': percentile(removed_error, 0.99) if removed_error else 0.0,
                     'code_max': max(code_error, default=0), 'fallbacks': fallbacks})
    return rows


def describe(rows, tracks):
    classes = [('six hits, one removed', 6, 1), ('six hits, two removed', 6, 2), ('five hits, one removed', 5, 1)]
    print('%-24s %5s %9s %9s %9s %9s %6s %9s' % ('class', 'cases', 'kept p99', 'kept max', 'rem p99',
                                                  'rem max', 'code', 'fallback'))
    for name, count, removed in classes:
        group = [r for r in rows if len(r['hits']) == count and len(r['removed']) == removed]
        print('%-24s %5d %9.3f %9.3f %9.3f %9.3f %6d %9d' % (
            name, len(group) * tracks, max(r['kept_p99'] for r in group), max(r['kept_max'] for r in group),
            max(r['removed_p99'] for r in group), max(r['removed_max'] for r in group),
            max(r['code_max'] for r in group), sum(r['fallbacks'] for r in group)))
    print()
    print('worst geometries (largest error of a removed layer)')
    for r in sorted(rows, key=lambda r: -r['removed_max'])[:6]:
        print('  hits %-14s removed %-8s kept max %.3f  removed max %.3f  code %d  fallback %d' % (
            ''.join(map(str, r['hits'])), ','.join(map(str, r['removed'])), r['kept_max'], r['removed_max'],
            r['code_max'], r['fallbacks']))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tracks', type=int, default=200, help='random tracks for each geometry')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--offset', type=float, default=3.0,
                        help='spread of the shift of a removed hit, in standard deviations')
    parser.add_argument('--inner', action='store_true',
                        help='refer the track model to the innermost layer instead of the mid-tracker radius')
    args = parser.parse_args()
    cfg = kalman.default_config()
    if args.inner:
        u, phi_variance, z_variance = kalman.default_geometry()
        cfg['layer_geom'] = [kalman.geometry_word((value + 1.0) / 2.0) for value in u]
    rows = check(args.tracks, args.seed, args.offset, cfg)
    describe(rows, args.tracks)
    return 0


if __name__ == '__main__':
    sys.exit(main())

"""Hand-worked events for the reference model."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import dr_model  # noqa: E402

CONFIG = {'layer_geom': [0] * 6, 'layer_err': [0] * 6, 'min_hits': 4, 'max_sweeps': 3}


def record(ids, residuals, mask=0x3F, coordinate=0):
    value = mask << dr_model.MASK_LSB
    for layer in range(6):
        value |= (ids[layer] | coordinate << 12 | residuals[layer] << 44) << (56 * layer)
    return value


def fake_refit(record, keep_mask, config):
    """Kept layers get 100 + layer, removed layers 2000."""
    return [100 + layer if keep_mask >> layer & 1 else 2000 for layer in range(6)]


@pytest.fixture(autouse=True)
def simple_refit(monkeypatch):
    monkeypatch.setattr(dr_model.kalman, 'refit', fake_refit)


def test_identical_tracks_leave_one_survivor():
    ids = [11, 12, 13, 14, 15, 16]
    records = [record(ids, [5] * 6), record(ids, [9] * 6)]
    result = dr_model.run_event(records, 16, CONFIG)

    assert result.survivors == [0]
    assert [sweep.dropped for sweep in result.sweeps] == [1, 0]
    assert len(result.sweeps) == 2
    assert result.beats == [records[0] | 0 << dr_model.INDEX_LSB]


def test_three_way_share_goes_to_lowest_residual():
    records = [
        record([1, 2, 7, 4, 5, 6], [50, 50, 30, 50, 50, 50]),
        record([21, 22, 7, 24, 25, 26], [50, 50, 10, 50, 50, 50]),
        record([31, 32, 7, 34, 35, 36], [50, 50, 20, 50, 50, 50]),
    ]
    result = dr_model.run_event(records, 16, CONFIG)

    assert result.sweeps[0].kept == [0b111011, 0b111111, 0b111011]
    assert result.sweeps[0].refitted == [0, 2]
    assert result.sweeps[0].removed[1] == 2
    assert len(result.sweeps) == 2
    assert result.survivors == [2, 1, 0]
    assert result.residuals[0] == [100, 101, 2000, 103, 104, 105]
    assert result.residuals[1] == [50, 50, 10, 50, 50, 50]


def test_equal_residuals_go_to_lower_index():
    records = [record([1, 2, 3, 4, 5, 6], [40] * 6), record([11, 12, 3, 14, 15, 16], [40] * 6)]
    result = dr_model.run_event(records, 16, CONFIG)

    assert result.sweeps[0].kept == [0b111111, 0b111011]


def test_drop_frees_a_hit_for_the_next_sweep():
    # Track 0 loses layers 0 to 2 to track 1 and is dropped, after taking layer 3 from track 2
    records = [
        record([1, 2, 3, 4, 5, 6], [90, 90, 90, 10, 90, 90]),
        record([1, 2, 3, 14, 15, 16], [20, 20, 20, 20, 20, 20]),
        record([21, 22, 23, 4, 25, 26], [30, 30, 30, 30, 30, 30]),
    ]
    result = dr_model.run_event(records, 16, CONFIG)

    first, second, third = result.sweeps
    assert first.kept == [0b111000, 0b111111, 0b110111]
    assert first.dropped == 1
    assert first.refitted == [2]
    assert second.kept == [0, 0b111111, 0b111111]
    assert second.refitted == [2]
    assert second.removed[0] == 1
    assert third.refitted == []
    assert result.survivors == [2, 1]
    assert result.residuals[2] == [100, 101, 102, 103, 104, 105]


def test_max_sweeps_stops_early():
    records = [
        record([1, 2, 3, 4, 5, 6], [90, 90, 90, 10, 90, 90]),
        record([1, 2, 3, 14, 15, 16], [20, 20, 20, 20, 20, 20]),
        record([21, 22, 23, 4, 25, 26], [30, 30, 30, 30, 30, 30]),
    ]
    result = dr_model.run_event(records, 16, dict(CONFIG, max_sweeps=1))

    assert len(result.sweeps) == 1
    assert result.survivors == [2, 1]
    assert result.kept[2] == 0b110111
    assert result.residuals[2] == [100, 101, 102, 2000, 104, 105]


def test_too_few_original_hits_and_empty_event():
    block = dr_model.Block(16)
    block.beat(1, 1, record([1, 2, 3, 4, 5, 6], [10] * 6, mask=0b000111))

    assert block.output == [(1, 1, 1 << dr_model.EMPTY_BIT)]
    assert block.counters['SURVIVORS_OUT'] == 0
    assert block.counters['EVENTS_OUT'] == 1


def test_truncation_and_out_of_event_beats():
    block = dr_model.Block(6)
    records = [record([position] * 6, [10] * 6) for position in range(50)]
    block.beat(0, 0, records[0])
    for position, value in enumerate(records):
        block.beat(int(position == 0), int(position == 49), value)
    block.beat(1, 0, records[1])
    block.beat(1, 1, records[2])

    counters = block.counters
    assert counters['EVENTS_IN'] == 3
    assert counters['CANDIDATES_IN'] == 48 + 2
    assert counters['CANDIDATES_DROPPED'] == 2
    assert counters['CANDIDATES_OUTSIDE'] == 1
    assert counters['EVENTS_TRUNCATED'] == 2
    assert counters['EVENTS_OUT'] == 3
    first = [beat for beat in block.output[:48]]
    assert [beat[2] >> dr_model.INDEX_LSB & 0xFF for beat in first] == list(range(47, -1, -1))
    assert all(beat[2] >> dr_model.TRUNCATED_BIT for beat in block.output[:49])
    assert not block.output[49][2] >> dr_model.TRUNCATED_BIT
    assert [beat[:2] for beat in block.output[47:]] == [(0, 1), (1, 1), (1, 1)]


def test_register_writes_apply_from_the_next_event():
    block = dr_model.Block(16)
    five_hits = record([1, 2, 3, 4, 5, 6], [10] * 6, mask=0b011111)
    block.beat(1, 0, five_hits)
    block.write(dr_model.ADDR_CUTS, 0x07)
    block.beat(0, 1, five_hits)
    block.beat(1, 1, five_hits)

    assert block.events[0].config['min_hits'] == 4
    assert block.events[1].config['min_hits'] == 6
    assert block.events[1].config['max_sweeps'] == 1
    assert block.counters['SURVIVORS_OUT'] == 1



def pairwise_event(records, config):
    """The claim rule read literally: every ordered pair of alive tracks, layer by layer."""
    count = len(records)
    original = [dr_model.hit_mask(value) for value in records]
    residuals = [[dr_model.residual(value, layer) for layer in range(6)] for value in records]
    fit = list(original)
    previous = list(original)
    alive = [True] * count
    for _ in range(config['max_sweeps']):
        kept = [original[a] if alive[a] else 0 for a in range(count)]
        for a in range(count):
            for b in range(count):
                if a == b or not (alive[a] and alive[b]):
                    continue
                for layer in range(6):
                    shared = original[a] >> layer & 1 and original[b] >> layer & 1
                    same = dr_model.hit_id(records[a], layer) == dr_model.hit_id(records[b], layer)
                    if shared and same and (residuals[b][layer], b) < (residuals[a][layer], a):
                        kept[a] &= ~(1 << layer)
        for a in range(count):
            if alive[a] and kept[a] != fit[a] and dr_model.popcount(kept[a]) >= config['min_hits']:
                residuals[a] = fake_refit(records[a], kept[a], config)
                fit[a] = kept[a]
        changed = False
        for a in range(count):
            if alive[a] and (kept[a] != previous[a] or dr_model.popcount(kept[a]) < config['min_hits']):
                changed = True
            if alive[a] and dr_model.popcount(kept[a]) < config['min_hits']:
                alive[a] = False
        previous = kept
        if not changed:
            break
    return [a for a in reversed(range(count)) if alive[a]], previous, residuals


def test_claims_agree_with_the_pairwise_rule():
    rng = random.Random(7)
    for _ in range(200):
        count = rng.randint(1, 12)
        records = [record([rng.randrange(4) for _ in range(6)], [rng.choice((5, 9, 100, 2000)) for _ in range(6)],
                          mask=rng.choice((0x3F, 0x3F, 0x3E, 0x1D, 0x07))) for _ in range(count)]
        config = dict(CONFIG, min_hits=rng.choice((4, 5)), max_sweeps=rng.choice((1, 2, 3)))
        result = dr_model.run_event(records, 16, config)
        survivors, kept, residuals = pairwise_event(records, config)

        assert result.survivors == survivors
        assert all(result.kept[track] == kept[track] for track in survivors)
        assert all(result.residuals[track] == residuals[track] for track in survivors)


def test_estimate_follows_the_throughput_formula():
    # Rows of the specification's table: the workload at 6 cells a tile, every track refitted at 16
    # back to back and after an event of 35 lone tracks, and every track refitted at 18 back to back
    rows = [(6, 48, 32, ((30, 6), (24, 5), (16, 2)), (412, 441)),
            (16, 128, 128, ((128, 16), (128, 16), (128, 16)), (1074, 1010)),
            (16, 128, 35, ((128, 16), (128, 16), (128, 16)), (981, 1010)),
            (18, 144, 144, ((144, 18), (144, 18), (144, 18)), (1192, 1112))]
    for cells_per_tile, candidates, previous, sweeps, bounds in rows:
        result = dr_model.EventResult([0] * candidates, False, CONFIG)
        for number, (refits, busiest) in enumerate(sweeps, 1):
            sweep = dr_model.SweepFigures(number)
            sweep.refits = refits
            sweep.refits_per_tile = {0: busiest}
            result.sweeps.append(sweep)

        assert result.estimates(cells_per_tile, previous) == bounds

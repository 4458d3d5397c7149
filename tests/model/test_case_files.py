"""The case files read back into the model, and the committed ones match their generator."""

import filecmp
import os
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))

import casefile  # noqa: E402
import dr_model  # noqa: E402
import gen_cases  # noqa: E402


@pytest.mark.parametrize('name', ['identical_tracks', 'sop_inside', 'outside', 'empty_event', 'random_small'])
def test_case_round_trip(tmp_path, name):
    gen_cases.write_case(str(tmp_path), name, dict(gen_cases.CASES)[name], 16)
    stim = str(tmp_path / (name + '.stim'))
    items = casefile.read_stim(stim)
    beats, counters = casefile.read_exp(str(tmp_path / (name + '.exp')))
    block = dr_model.run_stimulus(items, 16)

    assert block.output == beats
    assert counters == [(counter, block.counters[counter]) for counter in dr_model.COUNTER_NAMES]
    with open(stim) as handle:
        assert handle.readline().rstrip() == casefile.GENERATED_LINE


@pytest.mark.parametrize('cells_per_tile', gen_cases.SIZES)
def test_committed_cases_are_current(tmp_path, cells_per_tile):
    folder = os.path.join(ROOT, 'tests', 'cases', 'c%d' % cells_per_tile)
    for name, build in gen_cases.CASES:
        gen_cases.write_case(str(tmp_path), name, build, cells_per_tile)
        for suffix in ('.stim', '.exp'):
            assert filecmp.cmp(str(tmp_path / (name + suffix)), os.path.join(folder, name + suffix), shallow=False), \
                name + suffix + ' differs from the generator output'

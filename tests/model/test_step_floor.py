# ============================================================================
# test_step_floor.py   The case step_floor reaches the rounding it tests
# ============================================================================
# The case exists to show, at the top's coefficient reads, a coefficient
# step whose gradient lies in [-16384.5, -16384) after the step shift: it
# rounds to -16384, which fits 15 bits, so d_j = -16384 (specification,
# section 2.6). These tests hold the case to that: lane 1's G_3 lies in that
# window at the first loop commit and its step is -16384, and a step that
# saturated there at +16383 would have left c3 unchanged in every lane.

from model import gen_cases, tile
from model.fixed import rne, sat
from model.ical_model import package_engines
from model.loop import LANES

SHIFT = gen_cases.STEP_FLOOR_SHIFTS[3]


def gradient_3(errors, regressors):
    """G_3 of one lane, as tile.steps forms it."""
    total = 0
    for b in range(tile.BINS):
        rr = sat(rne(regressors[2][b][0], 8), 18)
        ri = sat(rne(regressors[2][b][1], 8), 18)
        total += errors[b][0] * rr + errors[b][1] * ri
    return total


def run_case(monkeypatch, tmp_path, wrong_floor=False):
    """Generates the case; returns each loop commit's G_3 and d_3 of every
    lane, and the commits. With wrong_floor, a gradient whose quotient
    rounded toward minus infinity is -16385 gives the step +16383."""
    updates = []
    steps = tile.steps

    def recorded(errors, regressors, shifts):
        d = steps(errors, regressors, shifts)
        g3 = gradient_3(errors, regressors)
        if wrong_floor and (g3 >> shifts[3]) == -16385:
            d = d[:3] + [16383]
        updates.append((g3, d[3]))
        return d

    monkeypatch.setattr(tile, "steps", recorded)
    engines = package_engines()
    if wrong_floor:
        # The case's own check fails on this model, so it is simulated alone
        result = gen_cases.simulate(gen_cases.BUILDERS["step_floor"](engines), engines)
    else:
        _, result = gen_cases.generate("step_floor", tmp_path, engines)
    return updates, result.block.commits


def test_lane_1_gradient_rounds_to_the_floor(monkeypatch, tmp_path):
    updates, commits = run_case(monkeypatch, tmp_path)
    # The host commit while stopped forms no steps, so the case's one loop
    # commit is the only update
    assert len(updates) == LANES and len(commits) == 1
    g3 = [g for g, _ in updates]
    d3 = [d for _, d in updates]
    assert -16384.5 * 2 ** SHIFT <= g3[1] < -16384 * 2 ** SHIFT, g3[1]
    assert g3[1] >> SHIFT == -16385
    assert d3 == [16383, -16384] + [16383] * 6, d3
    assert all(g >= 16384 * 2 ** SHIFT for p, g in enumerate(g3) if p != 1), g3
    assert commits[-1].report.applied[3]


def test_step_saturated_at_the_top_leaves_c3(monkeypatch, tmp_path):
    _, right = run_case(monkeypatch, tmp_path / "right")
    _, wrong = run_case(monkeypatch, tmp_path / "wrong", wrong_floor=True)
    staged = [row[3] for row in gen_cases.STEP_FLOOR_COEFS]
    assert [c[3] for c in wrong[-1].coefs] == staged
    assert [c[3] for c in right[-1].coefs] != staged

# ============================================================================
# test_trim_polarity.py   The case trim_polarity reaches the saturation it tests
# ============================================================================
# The case exists to show, at the trim_code ports, which way a trim step
# saturates when CONTROL.trim_pol is set and the rounded difference does not
# fit 13 bits (specification, section 2.7). These tests hold the case to that:
# a lane's rounded difference lies beyond 13 bits on the negative side at the
# first commit, its step is +2047, and a step saturated the other way would
# have given other trim codes at that commit.

from model import combiner, gen_cases
from model.fixed import rne
from model.ical_model import package_engines
from model.loop import LANES

WINDOW_LOW = -(1 << 12)


def run_case(monkeypatch, tmp_path, wrong_sign=False):
    """Generates the case; returns the first update's rounded differences,
    its steps, and the commits. With wrong_sign, a step whose rounded
    difference is below the 13-bit window saturates at -2048."""
    updates = []
    trim_steps = combiner.trim_steps

    def recorded(deviations, mean, shift, polarity):
        mr, mi = mean
        rounded = [rne(deviations[p][1][1] * mr - deviations[p][1][0] * mi, shift) for p in range(LANES)]
        steps = trim_steps(deviations, mean, shift, polarity)
        if wrong_sign and polarity:
            steps = [-2048 if r < WINDOW_LOW else s for r, s in zip(rounded, steps)]
        updates.append((polarity, rounded, steps))
        return steps

    monkeypatch.setattr(combiner, "trim_steps", recorded)
    engines = package_engines()
    if wrong_sign:
        # The case's own check fails on this model, so it is simulated alone
        result = gen_cases.simulate(gen_cases.BUILDERS["trim_polarity"](engines), engines)
    else:
        _, result = gen_cases.generate("trim_polarity", tmp_path, engines)
    return updates, result.block.commits


def test_first_step_saturates_beyond_the_window(monkeypatch, tmp_path):
    updates, commits = run_case(monkeypatch, tmp_path)
    polarity, rounded, steps = updates[0]
    assert polarity
    beyond = [p for p in range(LANES) if rounded[p] < WINDOW_LOW]
    assert beyond == [3], rounded
    assert steps[3] == 2047, steps
    assert all(-2048 <= r < 2048 for p, r in enumerate(rounded) if p != 3), rounded
    assert commits[0].report.trim_applied


def test_wrong_saturation_sign_changes_the_codes(monkeypatch, tmp_path):
    _, right = run_case(monkeypatch, tmp_path / "right")
    _, wrong = run_case(monkeypatch, tmp_path / "wrong", wrong_sign=True)
    assert right[0].codes != wrong[0].codes, right[0].codes

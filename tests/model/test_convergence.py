# ============================================================================
# test_convergence.py   Short closed-loop smoke run
# ============================================================================

from model import convergence
from model.loop import Loop
from model.stimulus import carrier_word


def test_images_fall_within_thirty_updates():
    converter, frequency, polarity = convergence.scenarios()["repeating"]
    before = convergence.initial_images(converter, measure_length=1024)
    loop = Loop()
    convergence.configure(loop, carrier_word(frequency), polarity)
    history = convergence.run(converter, loop, 30, measure_every=30, measure_length=1024)
    after = history[-1]["images"]
    assert after[0] < before[0] - 8
    assert after[1] < before[1] - 10
    assert all(entry["lock"] for entry in history[1:])
    codes = history[-1]["codes"]
    assert all(8 < code < 56 for code in codes)

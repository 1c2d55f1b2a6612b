# ============================================================================
# test_cases.py   Generated cases are reproducible and well formed
# ============================================================================

from pathlib import Path

import pytest

from model import gen_cases
from model.ical_model import package_engines

CASES = Path(__file__).resolve().parents[1] / "cases"
WIDTHS = {"config.hex": 9, "stim.hex": 25, "expect_cor.hex": 33, "expect_trim.hex": 20, "post.hex": 9,
          "expect_post.hex": 9, "events.hex": 16, "stage.hex": 9, "coefs.hex": 144}


@pytest.mark.parametrize("name", list(gen_cases.BUILDERS))
def test_case_is_reproduced(name, tmp_path):
    gen_cases.generate(name, tmp_path, package_engines())
    for path in sorted((tmp_path / name).iterdir()):
        committed = CASES / name / path.name
        assert committed.exists(), committed
        assert path.read_bytes() == committed.read_bytes(), path.name


@pytest.mark.parametrize("name", list(gen_cases.BUILDERS))
def test_case_files_fit_the_bench(name):
    folder = CASES / name
    meta = [int(word, 16) for word in (folder / "meta.hex").read_text().split()]
    assert len(meta) == 7
    counts = {"stim.hex": meta[0], "expect_cor.hex": meta[0], "expect_trim.hex": meta[1],
              "coefs.hex": meta[1], "post.hex": meta[2], "expect_post.hex": meta[3], "events.hex": meta[4]}
    assert meta[0] <= 16384 and meta[5] == package_engines()
    for file, width in WIDTHS.items():
        lines = (folder / file).read_text().splitlines()
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines), file
        if file in counts:
            assert len(lines) == counts[file], file

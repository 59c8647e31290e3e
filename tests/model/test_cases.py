import pathlib

from model import cases

BURSTS = {"workload": 24, "late_taps": 4, "max_metrics": 2, "levels": 14, "extremes": 4}
SIZE_LIMIT = 400_000


def test_committed_cases_match_generator():
    # a change to any model must be followed by python3 -m model.cases
    expected = cases.files()
    for name, text in expected.items():
        path = cases.CASES_DIRECTORY / name
        assert path.exists(), name
        assert path.read_text() == text, name


def test_case_files_shape():
    directory = cases.CASES_DIRECTORY
    total = 0
    assert len((directory / "table.hex").read_text().splitlines()) == 512
    for name, count in BURSTS.items():
        lines = {}
        for kind, digits in (("meta", 8), ("samples", 16), ("soft", 16)):
            text = (directory / ("%s_%s.hex" % (name, kind))).read_text()
            total += len(text)
            lines[kind] = text.splitlines()
            assert all(len(line) == digits for line in lines[kind]), (name, kind)
            int("".join(lines[kind]), 16)
        assert len(lines["meta"]) == count
        assert len(lines["samples"]) == 156 * count
        assert len(lines["soft"]) == 44 * count
        assert all(int(line, 16) >> 11 == 0 for line in lines["meta"])
    assert total < SIZE_LIMIT


def test_readme_lists_every_set():
    text = (cases.CASES_DIRECTORY / "README.rst").read_text()
    assert "python3 -m model.cases" in text
    for name, count in BURSTS.items():
        assert name in text
        assert str(count) in text


def test_workload_pairs_are_distinct():
    pairs = [(case["carrier"], case["timeslot"]) for case in cases.sets()["workload"]]
    assert len(set(pairs)) == len(pairs)
    assert len({carrier for carrier, _ in pairs}) >= 16
    assert len({timeslot for _, timeslot in pairs}) == 8

from model import schedule


def test_every_stage_within_limit_at_planned_units():
    stages = schedule.stage_cycles(schedule.PLANNED_UNITS)
    for name, cycles in stages.items():
        assert 0 < cycles <= schedule.STAGE_LIMIT, name


def test_planned_units_sustain_target_period_with_losses():
    period = schedule.burst_period(schedule.PLANNED_UNITS, losses=True)
    assert period <= schedule.TARGET_PERIOD
    assert schedule.carriers_served(period) == schedule.CARRIERS


def test_period_falls_as_units_grow():
    periods = [schedule.burst_period(units) for units in schedule.UNITS_RANGE]
    assert all(later <= earlier for earlier, later in zip(periods, periods[1:]))


def test_table_covers_accepted_range():
    rows = schedule.rows()
    assert [row["units"] for row in rows] == [4, 5, 6, 7, 8]
    for row in rows:
        assert row["period with losses"] >= row["period"]
        assert row["prefilter with losses"] == row["prefilter"] + schedule.BUFFER_READ_LOSS

"""Cycles per burst of every pipeline stage, and the burst period they allow."""

from model import burst, estimator, prefilter, trellis

UNITS_RANGE = range(4, 9)
PLANNED_UNITS = 8
STAGE_LIMIT = 1800
TARGET_PERIOD = 2048
SOFT_WORDS = 44

# the prefilter loses a buffer read to every intake write of a burst
# that arrives while it reads, one sample a cycle at most
BUFFER_READ_LOSS = burst.SAMPLES_PER_BURST

# a TDMA frame is 120/26 ms, so exactly 540,000 cycles at 117 MHz
FRAME_CYCLES = 540000
TIMESLOTS = 8
CARRIERS = 32


def stage_cycles(units):
    return {
        "intake": burst.SAMPLES_PER_BURST,
        "estimator": estimator.cycles(),
        "prefilter design": prefilter.design_cycles(),
        "prefilter": prefilter.filter_cycles(),
        "trellis": trellis.cycles(units),
        "soft output": SOFT_WORDS,
    }


def burst_period(units, losses=False):
    stages = stage_cycles(units)
    if losses:
        stages["prefilter"] += BUFFER_READ_LOSS
    return max(stages.values())


def carriers_served(period):
    return min(CARRIERS, FRAME_CYCLES // (TIMESLOTS * period))


def rows():
    table = []
    for units in UNITS_RANGE:
        stages = stage_cycles(units)
        period = burst_period(units)
        worst = burst_period(units, losses=True)
        table.append({
            "units": units,
            **stages,
            "prefilter with losses": stages["prefilter"] + BUFFER_READ_LOSS,
            "period": period,
            "period with losses": worst,
            "carriers": carriers_served(worst),
        })
    return table


def main():
    table = rows()
    columns = list(table[0])
    widths = [max(len(column), 6) for column in columns]
    print("  ".join(column.rjust(width) for column, width in zip(columns, widths)))
    for row in table:
        print("  ".join(str(row[column]).rjust(width) for column, width in zip(columns, widths)))
    print()
    print("stage limit %d cycles at %d units, target period %d cycles" % (STAGE_LIMIT, PLANNED_UNITS, TARGET_PERIOD))


if __name__ == "__main__":
    main()

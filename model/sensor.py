"""Sensor readings that status word 1 will show."""

from dataclasses import dataclass

CORE_PERIOD_NS = 0.7407
SENSOR_PERIOD_NS = 20.0
P = SENSOR_PERIOD_NS / CORE_PERIOD_NS

# Every event is a window of core cycles, because the sensor clock may have any phase. The
# figures follow the specification (interface, section Thermal sensor interface, Latency). A
# reading whose window meets a reset becomes optional, and one whose conversion start meets a
# select change loses its select from the compare mask.
SEND_AFTER_PACKET = 3
SEND_AFTER_CORE_RESET = 6
SEND_AFTER_SENSOR_RESET = 4
LIVE_AFTER_CORE_RESET = (4 * P, 5 * P)
LIVE_AFTER_SENSOR_RESET = (5 * P, 6 * P)
ACKNOWLEDGE = (2, 3)
FIRST_TOGGLE = 17 * P
CONVERSION_START = 1 * P
READING_PERIOD = 16 * P
TOGGLE_MARGIN = 2
DELIVER = 4
STOP = (-3, 2 * P + 2)
EGRESS_LAG_MAX = 24

WORD_ONE = 1 << 29
DELIVERED = 1 << 28
SEQUENCE = 0xFF << 20
SELECT_FIELDS = (3 << 10) | (3 << 8)


@dataclass
class Reading:
    epoch: int
    word: int
    mask: int
    optional: bool
    required: bool
    toggle: tuple = (0, 0)


@dataclass
class Load:
    low: float
    high: float
    enable: int
    select: int


def expected_readings(pool, end_cycle) -> list[Reading]:
    """Readings of every epoch of a finished model run, in order."""
    readings = []
    starts = [end for _, end in pool.core_resets]
    stops = [start for start, _ in pool.core_resets[1:]] + [end_cycle]
    for epoch, (start, stop) in enumerate(zip(starts, stops), start=1):
        readings += epoch_readings(pool, epoch, start, stop)
    return readings


def take_window(send, live):
    """Sensor edge that takes a request sent in the window send: the third after it, and no
    earlier than the third after the sensor side leaves reset."""
    return (max(send[0] + 2 * P, live[0] + 2 * P), max(send[1] + 3 * P, live[1] + 2 * P))


def request_loads(pool, epoch, start, stop):
    """Requests of one epoch as loads of the macro's settings, and the cuts of sensor resets."""
    packets = [(p.cycle, 0, p) for p in pool.packets if p.epoch == epoch]
    resets = [(s, 1, e) for s, e in pool.sensor_resets if start <= s < stop]

    # the core sends its settings again when the reset ends, and a packet on the first edge
    # that takes one goes with them
    live = (start + LIVE_AFTER_CORE_RESET[0], start + LIVE_AFTER_CORE_RESET[1])
    send = start + SEND_AFTER_CORE_RESET
    loads = [Load(*take_window((send, send), live), 0, 0)]
    sends = [(send, send)]
    cuts = []
    enable, select = 0, 0
    for cycle, is_reset, item in sorted(packets + resets, key=lambda event: event[:2]):
        if is_reset:
            # requests that the reset may have caught never load
            kept = [index for index, load in enumerate(loads) if load.low < cycle]
            loads = [loads[index] for index in kept]
            sends = [sends[index] for index in kept]
            cuts.append((cycle + STOP[0], cycle + STOP[1]))
            live = (item + LIVE_AFTER_SENSOR_RESET[0], item + LIVE_AFTER_SENSOR_RESET[1])
            send = item + SEND_AFTER_SENSOR_RESET
            loads.append(Load(*take_window((send, send), live), enable, select))
            sends.append((send, send))
            continue

        enable, select = item.enable, item.select
        if sends and sends[-1][0] >= cycle + 2:
            loads[-1].enable, loads[-1].select = enable, select
            continue
        wanted = cycle + SEND_AFTER_PACKET
        free = (loads[-1].low + ACKNOWLEDGE[0], loads[-1].high + ACKNOWLEDGE[1] + 1) if loads else (0, 0)
        window = (max(wanted, free[0]), max(wanted, free[1]))
        loads.append(Load(*take_window(window, live), enable, select))
        sends.append(window)
    return loads, cuts


def epoch_readings(pool, epoch, start, stop, horizon=None) -> list[Reading]:
    loads, cuts = request_loads(pool, epoch, start, stop)
    cuts.append((stop + STOP[0], stop + STOP[1]))

    # enabled intervals of the macro
    timeline = [(load.low, 1, load) for load in loads] + [(cut[0], 0, cut) for cut in cuts]
    runs = []
    current = None
    for _, is_load, item in sorted(timeline, key=lambda event: (event[0], event[1])):
        if not is_load:
            if current is not None:
                current["stop"] = item
                runs.append(current)
                current = None
        elif current is None:
            if item.enable:
                current = {"start": item, "changes": [], "select": item.select}
        elif not item.enable:
            current["stop"] = (item.low, item.high + P)
            runs.append(current)
            current = None
        elif item.select != current["select"]:
            current["changes"].append(item)
            current["select"] = item.select

    # words 1 that leave before the epoch ends
    shown = [e.sampled for e in pool.egress
             if e.status and e.epoch == epoch and (e.data >> 29) == 1 and e.cycle + EGRESS_LAG_MAX < stop]
    last_shown = max(shown) if shown else None
    limit = horizon if horizon is not None else last_shown

    readings = []
    sequence = 0
    sequence_known = True
    for run in runs:
        begin = run["start"]
        stop_low, stop_high = run["stop"]
        k = 0
        while True:
            toggle_low = begin.low + FIRST_TOGGLE + k * READING_PERIOD - TOGGLE_MARGIN
            toggle_high = begin.high + FIRST_TOGGLE + k * READING_PERIOD + TOGGLE_MARGIN
            if toggle_low > stop_high or limit is None or toggle_low > limit:
                break
            optional = toggle_high >= stop_low

            # select in force at the conversion start
            conversion_low = begin.low + CONVERSION_START + k * READING_PERIOD - TOGGLE_MARGIN
            conversion_high = begin.high + CONVERSION_START + k * READING_PERIOD + TOGGLE_MARGIN
            chosen = begin.select
            select_known = True
            for change in run["changes"]:
                if change.high < conversion_low:
                    chosen = change.select
                elif change.low <= conversion_high:
                    select_known = False

            word = WORD_ONE | DELIVERED | ((sequence & 0xFF) << 20) | (chosen << 10) | (chosen << 8) | (k & 0xFF)
            mask = 0xFFFFFFFF
            if not select_known:
                mask &= ~SELECT_FIELDS
            if not sequence_known:
                mask &= ~SEQUENCE
            required = not optional and last_shown is not None and toggle_high + DELIVER < last_shown
            readings.append(Reading(epoch, word & mask, mask, optional, required, (toggle_low, toggle_high)))

            if optional:
                sequence_known = False
            sequence += 1
            k += 1
    return readings

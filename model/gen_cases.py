#!/usr/bin/env python3
# Testbench case files

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nse_model as model

CASES = os.path.join(model.ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

W = 4096
AFTER_WRITE = (0, 63)
AFTER_RESET = (40, 103)


def seed_of(run, phase, index):
    return ((0x9E3779B9 * (run * 1000 + phase * 50 + index + 1)) & model.MASK32) | 1


def stream(seed, mode=model.MODE_DATA, rings=model.RINGS_UNIFORM, nli=1, history_mode=0,
           threshold=256, gaps=(), program=None):
    return dict(seed=seed, mode=mode, rings=rings, nli=nli, history_mode=history_mode,
                threshold=threshold, gaps=list(gaps), program=dict(program or {}))


def end_gaps(length, start, end):
    """Gaps counted from the window start (0 = first cycle) and back from its end (1 = last cycle)."""
    return list(start) + [(length - first, length - last) for first, last in end]


class Phase:
    def __init__(self, leadin, length, window_range, windows=()):
        self.leadin = leadin
        self.length = length
        self.range = window_range
        self.windows = list(windows)


# runs

def workload(run):
    leadin = stream(seed_of(run, 0, 0), gaps=[(0, 127)])
    windows = [(stream(seed_of(run, 0, k)), W) for k in range(2, 6)]
    return [Phase(leadin, W, AFTER_WRITE, windows)]


def gaps(run):
    # each boundary: gaps before the end of one window (1 = last cycle), then after the start of the next
    boundaries = [
        ([(1, 1)], []),
        ([], [(0, 0)]),
        ([(2, 2)], [(1, 1)]),
        ([(3, 1)], [(0, 2)]),
        ([(4, 1)], [(0, 5)]),
        ([(1, 1)], [(0, 0)]),
        ([(40, 1)], [(0, 39)]),
        ([(5, 5), (3, 3), (1, 1)], [(0, 0), (2, 2), (4, 4)]),
    ]
    windows = []
    start = []
    for k, (end, following) in enumerate(boundaries):
        windows.append((stream(seed_of(run, 0, k + 2), gaps=end_gaps(W, start, end)), W))
        start = following
    windows.append((stream(seed_of(run, 0, 10), threshold=128, gaps=start), W))
    windows.append((stream(seed_of(run, 0, 11), threshold=220, gaps=end_gaps(W, [], [(1, 1)])), W))
    windows.append((stream(seed_of(run, 0, 12), threshold=40), W))
    return [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE, windows)]


def forward(run):
    a, b, c = 2, 1, 0
    # every window ends on ring a twice, so each lane hits bin (a, a, a) in its last cycle
    tail = {W - 3: c, W - 2: a, W - 1: a}
    # heads: cycle -1 is the word before the window, which gives the first word its history
    heads = [
        ({-1: a, 0: a, 1: a, 2: a}, [], 256),
        ({-1: a, 0: a, 1: a}, [], 256),
        ({-1: a, 0: b, 1: a, 2: b, 3: a}, [], 256),
        ({-1: a, 0: b, 1: b, 2: a}, [], 256),
        ({-1: a, 0: a, 1: a, 2: c, 3: a}, [(0, 0), (3, 3)], 256),
        ({-1: a, 0: a, 1: a, 2: a}, [(0, 1)], 256),
        ({-1: c, 0: c, 1: b, 2: c, 3: c}, [(W - 2, W - 2)], 200),
        ({}, [], 200),
    ]
    windows = []
    for k, (head, gaps_, threshold) in enumerate(heads):
        program = dict(head)
        program.update(tail)
        windows.append((stream(seed_of(run, 0, k + 2), rings=model.RINGS_CYCLE, threshold=threshold,
                               gaps=gaps_, program=program), W))
    return [Phase(stream(seed_of(run, 0, 0), rings=model.RINGS_CYCLE), W, AFTER_WRITE, windows)]


def core_reset(run):
    first = Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE,
                  [(stream(seed_of(run, 0, 2)), W), (stream(seed_of(run, 0, 3)), W)])
    second = Phase(stream(seed_of(run, 1, 0)), W, AFTER_RESET,
                   [(stream(seed_of(run, 1, 2)), W), (stream(seed_of(run, 1, 3)), 4352),
                    (stream(seed_of(run, 1, 4)), 4352)])
    # window 2 of the third phase is cut by a reset held while tap_valid is low, so it is never reported
    third = Phase(stream(seed_of(run, 2, 0)), 4352, AFTER_RESET, [(stream(seed_of(run, 2, 2)), 4352)])
    fourth = Phase(stream(seed_of(run, 3, 0)), 4352, AFTER_RESET)
    return [first, second, third, fourth]


def ring_reset(run):
    phases = []
    for index in range(2):
        phases.append(Phase(stream(seed_of(run, index, 0)), W, AFTER_WRITE,
                            [(stream(seed_of(run, index, k)), W) for k in (2, 3)]))
    phases.append(Phase(stream(seed_of(run, 2, 0)), 4352, AFTER_WRITE))
    return phases


RESET_MIN_TRANSFER_OFFSETS = 16


def reset_min(run):
    # ring resets in windows 2..6, then core resets, then both resets together
    phases = [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE,
                    [(stream(seed_of(run, 0, k)), W) for k in range(2, 8)])]
    for index in range(RESET_MIN_TRANSFER_OFFSETS):
        length = 4352 if index % 2 == 0 else W
        phases.append(Phase(stream(seed_of(run, 1 + index, 0)), length, AFTER_RESET))
    for index in range(2):
        phases.append(Phase(stream(seed_of(run, 20 + index, 0)), W, AFTER_WRITE))
    return phases


def long(run):
    # one invalid cycle makes SYMBOL_COUNT 0x7fffe0, so every count bit above bit 4 is set
    windows = [(stream(seed_of(run, 0, 2), rings=model.RINGS_DOMINANT, nli=0, gaps=[(131072, 131072)]),
                model.WINDOW_MAX)]
    return [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE, windows)]


def check_wrap(window):
    """The long window must wrap a count, or its results cannot tell N from Nb."""
    wrapped = [lane for lane in range(model.LANES) if max(window.counts[lane]) >= model.COUNT_MODULO]
    results = window.results()
    if not wrapped or results["debug"]["Nb"] == results["SYMBOL_COUNT"]:
        raise SystemExit("gen_cases: the long window wraps no count")
    return wrapped


def empty(run):
    windows = [
        (stream(seed_of(run, 0, 2), threshold=0), W),
        (stream(seed_of(run, 0, 3), rings=model.RINGS_INNER), W),
        (stream(seed_of(run, 0, 4), rings=model.RINGS_ROTATE), W),
        (stream(seed_of(run, 0, 5), rings=model.RINGS_INNER, gaps=[(0, 2047), (2049, W - 1)]), W),
        (stream(seed_of(run, 0, 6), gaps=[(0, W - 2)]), W),
        (stream(seed_of(run, 0, 7)), W),
        (stream(seed_of(run, 0, 8), threshold=0), W),
    ]
    # one valid cycle of full-scale errors gives near the largest ASE floor of each sign
    for seed in (1446, 1688):
        windows.append((stream((seed * 2654435761) & model.MASK32 | 1, mode=model.MODE_FULLSCALE,
                               rings=model.RINGS_CYCLE, gaps=[(1, W - 1)]), W))
    # an ASE floor of about -95.7 million, whose quotient magnitude has bit 26 set
    windows.append((stream(seed_of(run, 0, 9), mode=model.MODE_COMB, nli=0), W))
    return [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE, windows)]


def fullscale(run):
    full = model.MODE_FULLSCALE
    windows = [
        (stream(seed_of(run, 0, 2), mode=full), W),
        (stream(seed_of(run, 0, 3), mode=full, history_mode=1), W),
        (stream(seed_of(run, 0, 4), mode=full, rings=model.RINGS_CYCLE, threshold=150), W),
        (stream(seed_of(run, 0, 5), mode=full, rings=model.RINGS_INNER), W),
    ]
    return [Phase(stream(seed_of(run, 0, 0), mode=full), W, AFTER_WRITE, windows)]


def softbit(run):
    return []


def ring(run):
    windows = [(stream(seed_of(run, 0, 2)), W), (stream(seed_of(run, 0, 3)), 5000)]
    # enable off and on in window 2, a new length in window 3, enable off in window 4
    toggled = [(stream(seed_of(run, 1, 2)), W), (stream(seed_of(run, 1, 3)), W),
               (stream(seed_of(run, 1, 4)), 4608)]
    return [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE, windows),
            Phase(stream(seed_of(run, 1, 0)), W, AFTER_WRITE, toggled),
            Phase(stream(seed_of(run, 2, 0)), 4352, AFTER_WRITE)]


def collide(run):
    windows = [(stream(seed_of(run, 0, k), history_mode=k % 2), W) for k in range(2, 8)]
    return [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE, windows)]


# lanes start on bin (outer, outer, outer) one cycle apart, so the ramp window
# ends on the overflow of lanes 0, 1 and 29
RAMP_LENGTH = 65552


def saturate(run):
    # the window of long, on the saturating revision, then two clean windows
    windows = long(RUNS.index(long))[0].windows + [(stream(seed_of(run, 0, k)), W) for k in (3, 4)]
    ramp = [(stream(seed_of(run, 1, 2), rings=model.RINGS_RAMP, nli=0), RAMP_LENGTH)]
    ramp += [(stream(seed_of(run, 1, k)), W) for k in (3, 4)]
    return [Phase(stream(seed_of(run, 0, 0)), W, AFTER_WRITE, windows),
            Phase(stream(seed_of(run, 1, 0)), W, AFTER_WRITE, ramp)]


def check_ramp(window, length):
    """The ramp window must overflow lanes in consecutive cycles and in its last cycle."""
    cycles = set(window.overflow.values())
    if length - 1 not in cycles or not all(cycle in cycles for cycle in range(65537, length)):
        raise SystemExit("gen_cases: the ramp window does not overflow in every cycle of its end")


SATURATING = {"saturate"}

RUNS = [workload, gaps, forward, core_reset, ring_reset, reset_min, long, empty, fullscale,
        softbit, ring, collide, saturate]


# output

def result_fields(results):
    return " ".join(str(value) for value in model.result_tuple(results))


def write_stream(lines, identifier, params):
    lines.append("stream %d %d %d %d %d %d %d" % (
        identifier, params["seed"], params["mode"], params["rings"], params["nli"],
        params["history_mode"], params["threshold"]))
    for first, last in params["gaps"]:
        lines.append("gap %d %d %d" % (identifier, first, last))
    for cycle, ring_ in sorted(params["program"].items()):
        lines.append("ring %d %d %d" % (identifier, cycle, ring_))


def build(function, run, lags):
    saturating = function.__name__ in SATURATING
    lines = ["# generated by '%s', do not edit" % COMMAND, "lags %d" % lags]
    if saturating:
        lines.append("revision saturating")
    streams = 0
    for phase_index, phase in enumerate(function(run)):
        low, high = phase.range
        write_stream(lines, streams, phase.leadin)
        lines.append("leadin %d %d %d %d %d" % (phase_index, streams, phase.length, low, high))
        streams += 1
        table = model.offset_table(lags, phase.leadin, phase.length, low, high)
        for offset in range(low, high + 1):
            for index in range(2):
                lines.append("table %d %d %d %s" % (phase_index, offset, index,
                                                    result_fields(table[(offset, index)])))
        for k, (params, length) in enumerate(phase.windows, start=2):
            write_stream(lines, streams, params)
            window = model.window_of_stream(lags, params, length, saturating)
            if function is long:
                print("long: counts wrap in lanes %s" % check_wrap(window), flush=True)
            if params["rings"] == model.RINGS_RAMP:
                check_ramp(window, length)
            results = window.results()
            lines.append("window %d %d %d %d %s" % (phase_index, k, streams, length,
                                                    result_fields(results)))
            for lane, cycle in sorted(window.overflow.items()):
                lines.append("overflow %d %d %d %d" % (phase_index, k, lane, cycle))
            if saturating and window.overflow:
                print("saturate: window %d overflows lanes %s" % (k, sorted(window.overflow)), flush=True)
            streams += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description="write tests/cases for every bench run")
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    parser.add_argument("--lags", type=int, default=None, help="default: LAGS of rtl/nse_pkg.sv")
    parser.add_argument("--out", default=CASES)
    arguments = parser.parse_args()

    lags = arguments.lags or model.read_lags()
    names = arguments.runs or [function.__name__ for function in RUNS]
    os.makedirs(arguments.out, exist_ok=True)
    for run, function in enumerate(RUNS):
        if function.__name__ not in names:
            continue
        started = time.time()
        lines = build(function, run, lags)
        path = os.path.join(arguments.out, function.__name__ + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("%-11s %5d lines  %5.1f s" % (function.__name__, len(lines), time.time() - started),
              flush=True)


if __name__ == "__main__":
    main()

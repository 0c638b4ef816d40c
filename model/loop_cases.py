"""Run the closed-loop model's cases and print one row of figures per case.

Usage: python3 loop_cases.py {release-1.3,release-1.4,short} [--jobs N] [--csv FILE] [--plusargs]
"""

import argparse
import csv
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ifl_model.closed_loop import Board, Case, dominant_poles, figures, loop_gains, simulate  # noqa: E402

# LOOP_GAIN settings of the integration notes: pull (ppm) -> (KP_SHIFT, KI_SHIFT)
GAIN_TABLE = {10: (4, 13, 15), 25: (5, 13, 15), 50: (6, 14, 15), 100: (6, 14, 15)}
RESET_GAINS = GAIN_TABLE[50]
SETTLE_S = 2.5          # the loop runs at the nominal remote rate this long before a step
AFTER_S = 3.0           # and this long after it


def release_14_cases():
    cases = []
    for pull, (kp, ki, dwell) in GAIN_TABLE.items():
        step = 0.6 * pull
        for sign, label in ((1, "+"), (-1, "-")):
            cases.append(Case(f"{pull}ppm reset {label}{step:g}", pull, kp, ki, dwell, remote_ppm=sign * step,
                              seconds=AFTER_S))
            cases.append(Case(f"{pull}ppm settled {label}{step:g}", pull, kp, ki, dwell, remote_ppm=0.0,
                              step_ppm=sign * step, step_s=SETTLE_S, seconds=SETTLE_S + AFTER_S))
    # Isolated justification events on the nominal board: the remote rate near nominal
    # The remote's ingress FIFO starts at its threshold, as after a long run at that rate
    for remote in (0.02, -0.3, 3.0):
        threshold = 159.5 if remote > 0 else 96.5
        cases.append(Case(f"50ppm reset {remote:+g} (wander)", 50, *RESET_GAINS, remote_ppm=remote, seconds=6.0,
                          remote_fill=threshold))
    return cases


def short_cases():
    """The cases of the short closed-loop run: a nominal board from reset, into the tracking gear."""
    kp, ki, dwell = RESET_GAINS
    return [Case("50ppm reset +30 short", 50, kp, ki, dwell, remote_ppm=30.0, seconds=2.0)]


def slug(name):
    return "".join(c if c.isalnum() or c in "+-." else "_" for c in name).strip("_")


def plusargs(case):
    """Plusargs that give a bench one case."""
    args = [f"+case={slug(case.name)}", f"+pull_ppm={case.pull_ppm:g}", f"+kp_shift={case.kp_shift}",
            f"+ki_shift={case.ki_shift}", f"+dwell_shift={case.dwell_shift}", f"+remote_ppm={case.remote_ppm:g}",
            f"+seconds={case.seconds:g}", f"+filter_hz={case.filter_hz:g}", f"+remote_fill={case.remote_fill:g}"]
    if case.step_ppm is not None:
        args += [f"+step_ppm={case.step_ppm:g}", f"+step_s={case.step_s:g}"]
    return " ".join(args)


def release_13_cases():
    cases = []
    for filter_hz in (10.0, 30.0, 100.0):
        cases.append(Case(f"1.3 reset gains, filter {filter_hz:g} Hz", 50, 8, 4, remote_ppm=30.0, seconds=0.5,
                          filter_hz=filter_hz, arithmetic="1.3"))
    # The damped settings of the 1.3 arithmetic: the floored integral term biases the fill
    for kp, ki in ((2, 13), (1, 11), (0, 9)):
        for remote in (30.0, -30.0):
            cases.append(Case(f"1.3 KP {kp} KI {ki}, remote {remote:+g}", 50, kp, ki, remote_ppm=remote,
                              seconds=4.0, arithmetic="1.3"))
    return cases


def run(case):
    trace = simulate(case)
    return figures(case, trace)


def linear(case):
    board = Board(case.pull_ppm, case.filter_hz, case.sign)
    period = 2048 if case.arithmetic == "1.3" else 2040
    rows = {}
    gears = ("tracking",) if case.arithmetic == "1.3" else ("tracking", "acquisition")
    for gear in gears:
        kp, ki = loop_gains(case.arithmetic, case.kp_shift, case.ki_shift, gear)
        zeta, omega, unstable = dominant_poles(kp, ki, board, period)
        rows[gear] = (zeta, omega, unstable)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=["release-1.3", "release-1.4", "short"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--csv")
    parser.add_argument("--only", help="run only cases whose name contains this text")
    parser.add_argument("--plusargs", action="store_true", help="print each case's bench plusargs and run nothing")
    args = parser.parse_args()
    sets = {"release-1.3": release_13_cases, "release-1.4": release_14_cases, "short": short_cases}
    cases = sets[args.set]()
    if args.only:
        cases = [case for case in cases if args.only in case.name]
    if args.plusargs:
        for case in cases:
            print(plusargs(case))
        return
    with Pool(args.jobs) as pool:
        results = pool.map(run, cases)
    columns = ["case", "slug", "zeta_tracking", "omega_tracking", "zeta_acquisition", "omega_acquisition", "xrun",
               "first_xrun_s", "peak_error", "overshoot", "settle_s", "tracking_s", "mean_fill", "fill_min", "fill_max",
               "wander_ppm", "tracking_error", "tracking_wander_ppm", "tail_wander_ppm", "tracking_at_end"]
    rows = []
    for case, result in zip(cases, results):
        poles = linear(case)
        row = dict(result)
        row["slug"] = slug(case.name)
        row["zeta_tracking"], row["omega_tracking"] = poles["tracking"][0], poles["tracking"][1]
        if poles["tracking"][2]:
            row["zeta_tracking"] = -abs(row["zeta_tracking"])
        if "acquisition" in poles:
            row["zeta_acquisition"], row["omega_acquisition"] = poles["acquisition"][0], poles["acquisition"][1]
        rows.append(row)

    def fmt(value):
        if isinstance(value, float):
            return f"{value:.4g}"
        return "" if value is None else str(value)

    print("\t".join(columns))
    for row in rows:
        print("\t".join(fmt(row.get(column)) for column in columns))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns)
            writer.writeheader()
            for row in rows:
                writer.writerow({column: fmt(row.get(column)) for column in columns})


if __name__ == "__main__":
    main()

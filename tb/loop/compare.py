"""Closed-loop bench figures against the loop model."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

# Tolerances, each the larger of an absolute part and a share of the model's figure
# The bench's board and far end are written apart from the model's. The VCXO follows the filter's mean level over each
# modulator step (the model takes the level at the step's end), the far end changes rate at the exact cycle of a step
# (the model from the next frame), and the DAC phase is summed in another order of floating-point operations. These
# can move a DAC read by a cycle or a justification frame by a frame, so the figures need not agree exactly. The
# model's CSV also rounds each figure to 4 significant digits, which is up to 0.05 sample of a mean fill near 128.
# - peak_error, 2 samples or 10%: the share follows the large peaks (14 to 60 samples), and the floor keeps the wander
#   cases' peaks of 1 to 6 samples from failing on a fraction of a sample.
# - overshoot, 0.05: a ratio of two window means, which is sensitive where the peak is only a sample or two.
# - settle_s, 0.15 s or 20%: the end of the last window outside 128 +- 1, which the fill approaches slowly, so a small
#   offset in the fill moves it by far more than one window.
# - mean_fill, 0.3 samples: a mean over the last 0.5 s, above the CSV's rounding and a justification frame's share.
# - wander_ppm and tail_wander_ppm, 0.02 ppm or 25%: the largest window of a stretch, which a justification frame or
#   a changed settling time moves in or out of the stretch.
# - xrun: equal.
TOLERANCES = {
    "peak_error": (2.0, 0.10),
    "overshoot": (0.05, 0.0),
    "settle_s": (0.15, 0.20),
    "mean_fill": (0.3, 0.0),
    "wander_ppm": (0.02, 0.25),
    "tail_wander_ppm": (0.02, 0.25),
}
FIGURES = ["xrun"] + list(TOLERANCES)
HEADINGS = {"xrun": "xrun", "peak_error": "peak", "overshoot": "overshoot", "settle_s": "settle s",
            "mean_fill": "mean fill", "wander_ppm": "wander ppm", "tail_wander_ppm": "tail ppm"}

# Exit status: a figure that disagrees, or an input that is missing or cannot be read
AGREE = 0
DISAGREE = 1
BROKEN = 2


def number(text):
    """A figure as a float, None for an empty or 'none' figure; ValueError otherwise."""
    if text is None:
        raise ValueError("missing figure")
    text = text.strip()
    if text in ("", "none", "None"):
        return None
    value = float(text)
    if math.isnan(value):
        raise ValueError("nan")
    return value


def flag(text):
    if text is None:
        raise ValueError("missing flag")
    text = text.strip()
    if text in ("1", "True", "true"):
        return True
    if text in ("0", "False", "false"):
        return False
    raise ValueError(f"not a flag: {text!r}")


def read_cases(path):
    """Case names from the model's plusargs listing, one case a line."""
    cases = []
    for line in Path(path).read_text().splitlines():
        found = re.search(r"(?:^|\s)\+case=(\S+)", line)
        if line.strip() and not found:
            raise ValueError(f"{path}: no +case in line {line!r}")
        if found:
            cases.append(found.group(1))
    return cases


def read_model(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            figures = {"xrun": flag(row["xrun"])}
            for name in TOLERANCES:
                figures[name] = number(row[name])
            rows[row["slug"]] = figures
    return rows


def read_log(path, case):
    """The bench's figures of one case, or a reason why there are none."""
    if not path.is_file():
        return None, "no log"
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.startswith("FIGURES ")]
    if not lines:
        return None, "no figure line"
    if len(lines) > 1:
        return None, f"{len(lines)} figure lines"
    fields = {}
    for token in lines[0].split()[1:]:
        key, equals, value = token.partition("=")
        if not equals:
            return None, f"unparsed figure line: {token!r}"
        fields[key] = value
    if fields.get("case") != case:
        return None, f"figure line of case {fields.get('case')!r}"
    try:
        figures = {"xrun": flag(fields["xrun"])}
        for name in TOLERANCES:
            figures[name] = number(fields[name])
    except (KeyError, ValueError) as error:
        return None, f"unparsed figure line: {error}"
    return figures, None


def agrees(name, bench, model):
    if name == "xrun":
        return bench == model
    if bench is None or model is None:
        return bench is None and model is None
    absolute, share = TOLERANCES[name]
    return abs(bench - model) <= max(absolute, share * abs(model))


def shown(value):
    if value is None:
        return "none"
    if isinstance(value, bool):
        return "yes" if value else "no"
    return f"{value:.4g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model's CSV")
    parser.add_argument("--plusargs", required=True, help="the model's plusargs listing of the cases run")
    parser.add_argument("--logs", required=True, help="folder that holds each case's log as CASE/sim.log")
    args = parser.parse_args()

    # Read the inputs
    try:
        cases = read_cases(args.plusargs)
        model = read_model(args.model)
    except (OSError, KeyError, ValueError) as error:
        print(f"compare: cannot read the model's figures: {error}")
        print("COMPARE FAIL")
        return BROKEN
    if not cases:
        print(f"compare: no cases in {args.plusargs}")
        print("COMPARE FAIL")
        return BROKEN
    names = cases + [name for name in model if name not in cases]

    # Compare each case, figure by figure
    status = AGREE
    width = max(len(name) for name in names)
    print(f"{'case':{width}}  " + "  ".join(f"{HEADINGS[name]:>19}" for name in FIGURES) + "  result")
    print(f"{'':{width}}  " + "  ".join(f"{'bench / model':>19}" for _ in FIGURES))
    agreed = 0
    for name in names:
        bench, reason = read_log(Path(args.logs) / name / "sim.log", name)
        if name not in model:
            reason = "no model row" if reason is None else f"{reason}, no model row"
        if name not in cases:
            reason = "not run" if reason is None else reason
        if reason is not None:
            print(f"{name:{width}}  FAIL: {reason}")
            status = BROKEN
            continue
        cells = []
        wrong = []
        for figure in FIGURES:
            ok = agrees(figure, bench[figure], model[name][figure])
            mark = " " if ok else "*"
            cells.append(f"{shown(bench[figure]):>8} / {shown(model[name][figure]):>7}{mark}")
            if not ok:
                wrong.append(figure)
        if wrong:
            status = max(status, DISAGREE)
            result = "FAIL: " + ", ".join(wrong)
        else:
            agreed += 1
            result = "agrees"
        print(f"{name:{width}}  " + "  ".join(cells) + f"  {result}")

    print(f"compare: {agreed} of {len(names)} cases agree with the model within the tolerances")
    print("COMPARE PASS" if status == AGREE else "COMPARE FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())

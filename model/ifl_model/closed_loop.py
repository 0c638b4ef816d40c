"""Closed VCXO loop: the loop's arithmetic, the egress fill as the loop reads it, the board's filter and the VCXO.

The loop arithmetic classes are bit-exact with the RTL for a given fill sequence. The plant (frame write pattern,
remote justification, filter, VCXO and DAC reads) runs cycle by cycle in core-clock time, one loop update period at a
time, with numpy.
"""

import math
from dataclasses import dataclass, field

import numpy as np

from ifl_model.frame import FILL_HIGH, FILL_LOW, NOMINAL, slot_position
from ifl_model.loop import KI_STEP, KP_STEP, VcxoLoop

CORE_HZ = 115.2e6
SAMPLE_HZ = 30.72e6
FRAME_CYCLES = 2040
STEP_CYCLES = 16
FIFO_DEPTH = 256
MIDPOINT = 128
SYNC_CYCLES = 3          # Gray pointer synchronizer between the read side and the core-side fill


# ---------------------------------------------------------------------------------------------------------------
# Loop arithmetic

def _sat(value, high):
    return max(0, min(high, value))


class Loop13:
    """Release 1.3: instantaneous fill every 2048 cycles, 16-bit integrator, terms (16 e) >>> KI and (256 e) >>> KP."""

    PERIOD = 2048
    LATENCY = 2          # cycles from the sampled cycle to the new control value

    def __init__(self, kp_shift=8, ki_shift=4):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.integrator = 0x8000
        self.control = 0x8000
        self.tracking = False

    def update(self, fills, frozen=False):
        """Take the fill of each cycle of one period; return the new control value."""
        if frozen:
            self.control = self.integrator
            return self.control
        error = int(fills[-1]) - MIDPOINT
        self.integrator = _sat(self.integrator + ((16 * error) >> self.ki_shift), 0xFFFF)
        self.control = _sat(self.integrator + ((256 * error) >> self.kp_shift), 0xFFFF)
        return self.control

    def integer(self):
        return self.integrator


# ---------------------------------------------------------------------------------------------------------------
# Board and plant

@dataclass
class Board:
    """The VCXO and the filter between vcxo_ctl and its control input."""

    pull_ppm: float = 50.0        # frequency change from density 1/2 to density 0 or 1
    filter_hz: float = 30.0       # corner of the first-order RC filter
    sign: int = 1                 # +1: a higher density raises the frequency
    centre_ppm: float = 0.0       # VCXO frequency at density 1/2, off nominal

    def gain_hz_per_lsb(self):
        return SAMPLE_HZ * 2 * self.pull_ppm * 1e-6 / 65536


def write_patterns():
    """Cumulative egress writes at each cycle of a frame, for frames of 543, 544 and 545 samples.

    A sample is written in the cycle of its third byte; codeword c's byte j leaves the decoder in cycle 255 c + j
    plus a constant latency, which moves every frame alike and so leaves the loop's sums unchanged.
    """
    patterns = {}
    for count in (543, 544, 545):
        writes = np.zeros(FRAME_CYCLES, dtype=np.int64)
        for slot in range(count):
            codeword, first = slot_position(slot)
            writes[255 * codeword + first + 2] += 1
        patterns[count] = np.cumsum(writes)
    return patterns


@dataclass
class Case:
    name: str
    pull_ppm: float = 50.0
    kp_shift: int = 6
    ki_shift: int = 14
    dwell_shift: int = 15
    remote_ppm: float = 30.0           # remote sample rate off nominal from the start ...
    step_ppm: float | None = None      # ... and after the step, if any
    step_s: float = 0.0
    seconds: float = 3.0
    filter_hz: float = 30.0
    sign: int = 1
    arithmetic: str = "1.4"
    remote_fill: float = float(MIDPOINT)   # remote ingress fill at the start


@dataclass
class Trace:
    time_s: np.ndarray
    fill: np.ndarray            # fill averaged over each window (one frame length)
    ppm: np.ndarray             # DAC clock averaged over each window, off the remote rate, in ppm
    control: np.ndarray
    tracking: np.ndarray
    underrun: bool
    overflow: bool
    first_xrun_s: float | None
    notes: list = field(default_factory=list)


def make_loop(case):
    if case.arithmetic == "1.3":
        return Loop13(case.kp_shift, case.ki_shift)
    return VcxoLoop(case.kp_shift, case.ki_shift, case.dwell_shift)


def simulate(case, patterns=None):
    """Run one case from reset with the egress FIFO at half fill; return a trace, one point per window."""
    patterns = patterns if patterns is not None else write_patterns()
    board = Board(case.pull_ppm, case.filter_hz, case.sign)
    loop = make_loop(case)
    period = loop.PERIOD
    windows = int(case.seconds * CORE_HZ / period)
    nominal = SAMPLE_HZ / CORE_HZ
    alpha = math.exp(-STEP_CYCLES / (CORE_HZ / (2 * math.pi * board.filter_hz)))

    # Remote side: ingress fill and the count of the frame now arriving
    ingress = float(case.remote_fill)
    frame_base = {}                 # frame index -> writes before it
    frame_count = {}
    writes_before = MIDPOINT        # the FIFO holds 128 samples when the DAC side starts

    def remote_rate(cycle):
        ppm = case.remote_ppm
        if case.step_ppm is not None and cycle >= case.step_s * CORE_HZ:
            ppm = case.step_ppm
        return nominal * (1 + ppm * 1e-6)

    next_frame = 0

    def frame(index):
        nonlocal ingress, writes_before, next_frame
        while next_frame <= index:
            count = 545 if ingress >= FILL_HIGH else 543 if ingress < FILL_LOW else NOMINAL
            ingress += FRAME_CYCLES * remote_rate(next_frame * FRAME_CYCLES) - count
            frame_base[next_frame] = writes_before
            frame_count[next_frame] = count
            writes_before += count
            frame_base.pop(next_frame - 4, None)
            frame_count.pop(next_frame - 4, None)
            next_frame += 1
        return frame_base[index], frame_count[index]

    # Filter state (density, 0..1), modulator, DAC phase
    density = 0.5
    accumulator = 0
    phase = 0.0                     # DAC reads since start, fractional
    control = loop.control
    pending = []                    # (cycle from which the new control applies, value)
    read_tail = np.zeros(SYNC_CYCLES, dtype=np.int64)
    write_tail = np.full(SYNC_CYCLES, MIDPOINT, dtype=np.int64)

    fill_avg = np.empty(windows)
    ppm_avg = np.empty(windows)
    controls = np.empty(windows, dtype=np.int64)
    tracking = np.empty(windows, dtype=bool)
    underrun = overflow = False
    first_xrun = None

    for window in range(windows):
        g0 = window * period
        cycles = np.arange(g0, g0 + period)
        # Writes: cumulative count at each cycle
        f0 = g0 // FRAME_CYCLES
        f1 = (g0 + period - 1) // FRAME_CYCLES
        written = np.empty(period, dtype=np.int64)
        for index in range(f0, f1 + 1):
            base, count = frame(index)
            lo = max(g0, index * FRAME_CYCLES)
            hi = min(g0 + period, (index + 1) * FRAME_CYCLES)
            written[lo - g0:hi - g0] = base + patterns[count][lo - index * FRAME_CYCLES:hi - index * FRAME_CYCLES]
        # Modulator steps in this window, with the control value applied at each
        steps = cycles[(cycles % STEP_CYCLES) == STEP_CYCLES - 1]
        values = np.full(len(steps), control, dtype=np.int64)
        for start, value in pending:
            values[steps >= start] = value
        if pending:
            control = pending[-1][1]
            pending = []
        totals = accumulator + np.cumsum(values)
        bits = (totals >> 16) - (np.concatenate(([accumulator], totals[:-1])) >> 16)
        accumulator = int(totals[-1] & 0xFFFF)
        # First-order filter, one point per step
        powers = alpha ** np.arange(1, len(steps) + 1)
        forced = np.cumsum(bits * (1 - alpha) / powers)
        densities = powers * (density + forced)
        density = float(densities[-1])
        # VCXO frequency from each step to the next; the step's bit drives from the next cycle on
        freq = nominal * (1 + 1e-6 * (board.centre_ppm + board.sign * board.pull_ppm * (2 * densities - 1)))
        per_cycle = np.empty(period)
        idx = np.searchsorted(steps, cycles - 1, side="right") - 1
        per_cycle[:] = np.where(idx >= 0, freq[np.maximum(idx, 0)], np.nan)
        if np.isnan(per_cycle[0]):
            per_cycle[idx < 0] = prev_freq if window else nominal
        prev_freq = float(per_cycle[-1])
        phases = phase + np.cumsum(per_cycle)
        phase = float(phases[-1])
        reads = np.floor(phases).astype(np.int64)
        # Core-side fill: writes less the synchronized read count; DAC-side: synchronized writes less reads
        reads_synced = np.concatenate((read_tail, reads))[:period]
        writes_synced = np.concatenate((write_tail, written))[:period]
        read_tail = reads[-SYNC_CYCLES:]
        write_tail = written[-SYNC_CYCLES:]
        fills = written - reads_synced
        if not underrun and np.any(writes_synced - reads < 0):
            underrun = True
            first_xrun = first_xrun if first_xrun is not None else g0 / CORE_HZ
        if not overflow and np.any(fills > FIFO_DEPTH):
            overflow = True
            first_xrun = first_xrun if first_xrun is not None else g0 / CORE_HZ
        fills = np.clip(fills, 0, FIFO_DEPTH)
        if isinstance(loop, VcxoLoop):
            new = loop.update_sum(int(fills.sum()) - MIDPOINT * period)
        else:
            new = loop.update(fills)
        pending.append((g0 + period - 1 + loop.LATENCY, new))
        fill_avg[window] = fills.mean()
        rate = remote_rate(g0)
        ppm_avg[window] = (per_cycle.mean() / rate - 1) * 1e6
        controls[window] = new
        tracking[window] = loop.tracking
    times = (np.arange(windows) + 1) * period / CORE_HZ
    return Trace(times, fill_avg, ppm_avg, controls, tracking, underrun, overflow, first_xrun)


# ---------------------------------------------------------------------------------------------------------------
# Linear analysis

def dominant_poles(kp, ki, board, period=FRAME_CYCLES):
    """Damping ratio and natural frequency (rad/s) of the dominant pole pair of the linearized loop.

    The loop is taken per update period T with the error averaged over the period, one period of delay to the
    control, the first-order filter and the VCXO as an integrator of frequency into fill. kp and ki are the gains in
    LSB per sample of error (ki per update).
    """
    t = period / CORE_HZ
    kv = board.gain_hz_per_lsb() * board.sign
    a = math.exp(-t * 2 * math.pi * board.filter_hz)
    # state: error e, integrator i, filtered control y, control applied w
    m = np.array([
        [1.0, 0.0, -t * kv, 0.0],
        [ki, 1.0, 0.0, 0.0],
        [0.0, 0.0, a, 1 - a],
        [ki + kp, 1.0, 0.0, 0.0],
    ])
    poles = np.log(np.linalg.eigvals(m).astype(complex)) / t
    unstable = bool(np.any(poles.real >= 0))
    # dominant: the slowest decaying pair (or real pole)
    candidates = sorted(poles, key=lambda p: -p.real)
    dominant = candidates[0]
    omega = abs(dominant)
    zeta = -dominant.real / omega if omega else 0.0
    return zeta, omega, unstable


def loop_gains(arithmetic, kp_shift, ki_shift, gear="tracking"):
    """kp (LSB per sample) and ki (LSB per sample per update) of an arithmetic and gain setting."""
    if arithmetic == "1.3":
        return 256 / 2 ** kp_shift, 16 / 2 ** ki_shift
    if gear == "acquisition":
        kp_shift = max(kp_shift - KP_STEP, 0)
        ki_shift = max(ki_shift - KI_STEP, 0)
    return FRAME_CYCLES / 2 ** kp_shift, FRAME_CYCLES / 2 ** (ki_shift + 8)


# ---------------------------------------------------------------------------------------------------------------
# Figures of a trace

def figures(case, trace, settle_band=1.0):
    """Settling time, mean fill, wander and overshoot of one case after its step (or from reset)."""
    start = case.step_s if case.step_ppm is not None else 0.0
    after = trace.time_s > start
    error = trace.fill - MIDPOINT
    outside = np.nonzero(after & (np.abs(error) > settle_band))[0]
    settled_at = trace.time_s[outside[-1]] if len(outside) else start
    settle_s = settled_at - start
    settled = trace.time_s > settled_at + 0.05
    tail = trace.time_s > trace.time_s[-1] - 0.5
    # overshoot: the error's first extreme after the start and the opposite extreme after it
    e = error[after]
    overshoot = None
    if len(e):
        first = int(np.argmax(np.abs(e)[: max(1, int(0.6 * len(e)))]))
        sign = np.sign(e[first])
        later = e[first:]
        opposite = later[np.sign(later) == -sign]
        overshoot = float(np.max(np.abs(opposite)) / abs(e[first])) if len(opposite) and e[first] else 0.0
        peak = float(e[first])
    # gear: the first window from which the loop stays in tracking to the end
    leaving = np.nonzero(after & ~trace.tracking)[0]
    tracking_from = leaving[-1] + 1 if len(leaving) else int(np.argmax(after))
    tracking = tracking_from < len(trace.time_s)
    in_tracking = np.arange(len(trace.time_s)) >= tracking_from
    return {
        "case": case.name,
        "xrun": trace.underrun or trace.overflow,
        "first_xrun_s": trace.first_xrun_s,
        "peak_error": peak if len(e) else None,
        "overshoot": overshoot,
        "settle_s": settle_s if settled.any() else None,
        "tracking_s": float(trace.time_s[tracking_from] - start) if tracking else None,
        "mean_fill": float(trace.fill[tail].mean()),
        "fill_min": float(trace.fill[after].min()) if after.any() else None,
        "fill_max": float(trace.fill[after].max()) if after.any() else None,
        "wander_ppm": float(np.max(np.abs(trace.ppm[settled]))) if settled.any() else None,
        "tracking_error": float(np.max(np.abs(error[in_tracking]))) if tracking else None,
        "tracking_wander_ppm": float(np.max(np.abs(trace.ppm[in_tracking]))) if tracking else None,
        "tail_wander_ppm": float(np.max(np.abs(trace.ppm[tail]))),
        "tracking_at_end": bool(trace.tracking[-1]),
    }

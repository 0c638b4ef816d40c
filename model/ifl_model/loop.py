"""VCXO loop filter and pulse-density output."""

WINDOW_CYCLES = 2040
STEP_CYCLES = 16
MIDPOINT = 128
FRACTION = 23
RESET_INTEGRATOR = 0x8000 << FRACTION
INTEGRATOR_MAX = (1 << 39) - 1
KP_STEP = 3
KI_STEP = 6
WIDE = 16384
QUIET = 4096
CALM = 128


def saturate(value, high):
    return max(0, min(high, value))


class VcxoLoop:
    """Fill error summed over a window of one frame length, a PI filter with two gears and a first-order modulator."""

    PERIOD = WINDOW_CYCLES
    LATENCY = 3          # cycles from the window's last cycle to the new control value

    def __init__(self, kp_shift=6, ki_shift=14, dwell_shift=15):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.dwell_last = (1 << dwell_shift) - 1
        self.integrator = RESET_INTEGRATOR
        self.control = RESET_INTEGRATOR >> FRACTION
        self.tracking = False
        self.dwell = 0
        self.accumulator = 0
        self.output = 0

    def gains(self):
        """Shifts of the gear in use: the register's in tracking, three and six less in acquisition."""
        if self.tracking:
            return self.kp_shift, self.ki_shift
        return max(self.kp_shift - KP_STEP, 0), max(self.ki_shift - KI_STEP, 0)

    def integer(self):
        """The integrator's integer part, as LOOP_INTEGRATOR reads it."""
        return self.integrator >> FRACTION

    def hold(self):
        """One cycle of hold: keep the integrator, follow it with the control and return to acquisition."""
        self.control = self.integer()
        self.tracking = False
        self.dwell = 0
        return self.control

    def update(self, fills, frozen=False):
        """Apply one window's fills (one per cycle); return the new control value."""
        if frozen:
            return self.hold()
        return self.update_sum(sum(int(fill) - MIDPOINT for fill in fills))

    def update_sum(self, total):
        """Apply one window's error sum S; return the new control value."""
        if not -(1 << 19) <= total < (1 << 19):
            raise ValueError(f"window sum {total} outside 20 bits")
        kp, ki = self.gains()
        self.integrator = saturate(self.integrator + (total << (15 - ki)), INTEGRATOR_MAX)
        self.control = saturate(self.integer() + (total >> kp), 0xFFFF)
        magnitude = abs(total)
        if self.tracking:
            if magnitude >= WIDE:
                self.tracking = False
                self.dwell = 0
        elif magnitude >= QUIET:
            self.dwell = 0
        elif self.dwell < self.dwell_last:
            self.dwell += 1
        elif magnitude < CALM:
            self.tracking = True
            self.dwell = 0
        return self.control

    def step(self):
        """Advance the modulator by one 16-cycle step; return the vcxo_ctl bit."""
        total = self.accumulator + self.control
        self.output = total >> 16
        self.accumulator = total & 0xFFFF
        return self.output

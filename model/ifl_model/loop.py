"""VCXO loop filter and pulse-density output."""

UPDATE_CYCLES = 2048
STEP_CYCLES = 16
MIDPOINT = 128
RESET_INTEGRATOR = 0x8000


def saturate16(value):
    return max(0, min(0xFFFF, value))


class VcxoLoop:
    def __init__(self, kp_shift=8, ki_shift=4):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.integrator = RESET_INTEGRATOR
        self.control = RESET_INTEGRATOR
        self.accumulator = 0
        self.output = 0

    def update(self, fill, hold=False, enable=True):
        """Apply one update tick with the egress fill; return the control value."""
        if hold or not enable:
            self.control = self.integrator
            return self.control
        error = fill - MIDPOINT
        self.integrator = saturate16(self.integrator + ((error * 16) >> self.ki_shift))
        self.control = saturate16(self.integrator + ((error * 256) >> self.kp_shift))
        return self.control

    def step(self):
        """Advance the sigma-delta by one 16-cycle step; return the vcxo_ctl bit."""
        total = self.accumulator + self.control
        self.output = total >> 16
        self.accumulator = total & 0xFFFF
        return self.output

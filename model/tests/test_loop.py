"""VCXO loop tests."""

import pytest

from ifl_model.loop import VcxoLoop, RESET_INTEGRATOR, INTEGRATOR_MAX


def test_reset_state_gives_half_density():
    loop = VcxoLoop()
    bits = [loop.step() for _ in range(64)]
    assert sum(bits) == 32
    assert loop.integer() == 0x8000 and not loop.tracking


def test_filling_fifo_raises_control_in_acquisition():
    loop = VcxoLoop()
    assert loop.gains() == (3, 8)
    assert loop.update_sum(2040 * 10) == 0x8000 + 2550
    assert loop.integrator == RESET_INTEGRATOR + (20400 << 7)
    loop = VcxoLoop()
    assert loop.update_sum(-2040 * 28) == 0x7FFF - 7140


def test_window_sum_of_fills():
    loop = VcxoLoop()
    fills = [129] * 1020 + [127] * 1019 + [140]
    assert loop.update(fills) == 0x8000 + (12 >> 3)


def test_shift_rounds_down():
    loop = VcxoLoop(kp_shift=9, ki_shift=15)
    loop.update_sum(-1)
    assert loop.integrator == RESET_INTEGRATOR - (1 << 6)
    assert loop.control == 0x7FFF - 1


def test_gears_follow_the_error():
    loop = VcxoLoop(kp_shift=6, ki_shift=14, dwell_shift=2)
    for total in (4095, -4095, 4095):
        loop.update_sum(total)
    assert not loop.tracking and loop.dwell == 3
    loop.update_sum(128)
    assert not loop.tracking
    loop.update_sum(-127)
    assert loop.tracking and loop.gains() == (6, 14)
    loop.update_sum(16383)
    assert loop.tracking
    loop.update_sum(-16384)
    assert not loop.tracking and loop.dwell == 0


def test_quiet_run_restarts_on_a_loud_window():
    loop = VcxoLoop(dwell_shift=2)
    loop.update_sum(0)
    loop.update_sum(0)
    loop.update_sum(4096)
    assert loop.dwell == 0
    for _ in range(3):
        loop.update_sum(0)
    loop.update_sum(0)
    assert loop.tracking


def test_low_shifts_stop_at_zero():
    loop = VcxoLoop(kp_shift=2, ki_shift=5)
    assert loop.gains() == (0, 0)


def test_saturation_and_hold():
    loop = VcxoLoop(kp_shift=0, ki_shift=0)
    for _ in range(80):
        loop.update_sum(2040 * 128)
    assert loop.integrator == INTEGRATOR_MAX and loop.control == 0xFFFF
    frozen = loop.integer()
    assert loop.update([0] * 2040, frozen=True) == frozen
    assert loop.integer() == frozen and not loop.tracking
    for _ in range(80):
        loop.update_sum(-2040 * 128)
    assert loop.integrator == 0 and loop.control == 0


def test_sum_outside_twenty_bits_is_refused():
    with pytest.raises(ValueError):
        VcxoLoop().update_sum(1 << 19)


def test_density_follows_control():
    loop = VcxoLoop()
    loop.control = 0xC000
    bits = [loop.step() for _ in range(4096)]
    assert sum(bits) == 3072

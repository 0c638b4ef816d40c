"""VCXO loop tests."""

from ifl_model.loop import VcxoLoop


def test_reset_state_gives_half_density():
    loop = VcxoLoop()
    bits = [loop.step() for _ in range(64)]
    assert sum(bits) == 32


def test_filling_fifo_raises_control():
    loop = VcxoLoop()
    assert loop.update(138) == 0x8000 + 10 + 10
    assert loop.integrator == 0x8000 + 10
    loop = VcxoLoop()
    assert loop.update(100) == 0x8000 - 28 - 28


def test_shift_rounds_down():
    loop = VcxoLoop(kp_shift=9, ki_shift=5)
    loop.update(127)
    assert loop.integrator == 0x8000 - 1
    assert loop.control == 0x8000 - 1 - 1


def test_saturation_and_hold():
    loop = VcxoLoop(kp_shift=0, ki_shift=0)
    for _ in range(40):
        loop.update(256)
    assert loop.integrator == 0xFFFF and loop.control == 0xFFFF
    frozen = loop.integrator
    assert loop.update(0, hold=True) == frozen
    assert loop.update(0, enable=False) == frozen
    assert loop.integrator == frozen


def test_density_follows_control():
    loop = VcxoLoop()
    loop.control = 0xC000
    bits = [loop.step() for _ in range(4096)]
    assert sum(bits) == 3072

"""Closed-loop model tests."""

from ifl_model.closed_loop import Board, Case, dominant_poles, figures, loop_gains, simulate, write_patterns


def test_write_pattern_counts():
    patterns = write_patterns()
    assert {count: int(pattern[-1]) for count, pattern in patterns.items()} == {543: 543, 544: 544, 545: 545}
    assert patterns[544][35 + 1] == 0 and patterns[544][35 + 2] == 1


def test_release_13_reset_gains_are_unstable():
    kp, ki = loop_gains("1.3", 8, 4)
    for filter_hz in (10.0, 30.0, 100.0):
        zeta, omega, unstable = dominant_poles(kp, ki, Board(50, filter_hz), 2048)
        assert unstable and 40 < omega < 55


def test_reset_gains_damp_both_gears():
    for gear in ("tracking", "acquisition"):
        kp, ki = loop_gains("1.4", 6, 14, gear)
        zeta, omega, unstable = dominant_poles(kp, ki, Board())
        assert not unstable and 0.5 <= zeta <= 1.0


def test_nominal_step_from_reset_stays_inside_the_fifo():
    case = Case("short", remote_ppm=30.0, seconds=0.25)
    result = figures(case, simulate(case))
    assert not result["xrun"]
    assert 40 < result["peak_error"] < 60

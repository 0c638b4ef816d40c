loop_model_1: the VCXO loop in closed loop, release 1.3 and release 1.4
=======================================================================

The closed-loop model (``model/ifl_model/closed_loop.py``) runs the loop's arithmetic bit-exact with the RTL on the
egress fill of every core cycle. The fill comes from the frame's write pattern (each sample written in the cycle of
its third byte), a remote side whose ADC runs off nominal and picks 543, 544 or 545 samples a frame from its ingress
fill, and DAC reads at the VCXO's frequency, which follows the modulator's bits through a first-order RC filter. The
read count reaches the core side three cycles late. The linear figures (damping ratio and natural frequency of the
dominant poles) come from the loop linearized per window with the filter and one window of delay. Each case starts
from reset with the FIFO at 128 samples and the DAC reading. The tables were made with::

    python3 model/loop_cases.py release-1.3 --jobs 9
    python3 model/loop_cases.py release-1.4 --jobs 10

Release 1.3
-----------

The loop of release 1.3 on a 30.72 MHz VCXO pulled +-50 ppm, the remote ADC 30 ppm fast. At the reset gains (KP_SHIFT
8, KI_SHIFT 4) the dominant poles lie in the right half-plane with every filter tried, and the loop runs into a limit
cycle near 8 Hz. The case stated before the release is confirmed: the model gives a limit cycle of +-32 to +-41 ppm on
the DAC clock with the fill swinging between about 110 and 170. The settings that damp the loop (KI_SHIFT 9 and more)
floor every error below 2^(KI_SHIFT-4) samples to 0 or -1, so the fill settles far above 128 or the FIFO overflows.

.. list-table::
   :header-rows: 1

   * - Gains and case
     - Damping ratio
     - Natural frequency
     - Fill (frames)
     - DAC clock, last 0.5 s
     - EGRESS_XRUN
   * - KP 8, KI 4, filter 10 Hz
     - -0.26 (unstable)
     - 44 rad/s
     - 109.7 to 169.8
     - +-41.5 ppm
     - no
   * - KP 8, KI 4, filter 30 Hz
     - -0.12 (unstable)
     - 50 rad/s
     - 113.2 to 152.1
     - +-32.7 ppm
     - no
   * - KP 8, KI 4, filter 100 Hz
     - -0.04 (unstable)
     - 51 rad/s
     - 114.8 to 149.2
     - +-32.5 ppm
     - no
   * - KP 0, KI 9, remote +30 / -30 ppm
     - 0.66
     - 9.4 rad/s
     - settles at 142.1 / 146.9
     - 0.06 ppm
     - no
   * - KP 1, KI 11, remote +30 / -30 ppm
     - 0.66
     - 4.6 rad/s
     - 216.3 (overflow) / 189.1
     - 0.03 ppm
     - at 0.25 s / no
   * - KP 2, KI 13, remote +30 / -30 ppm
     - 0.66
     - 2.3 rad/s
     - rises to 256
     - 19.3 / 4.9 ppm
     - at 0.19 s / 0.94 s

The loop has three faults, each a cause of the figures above: the integral term's scaling leaves no gain between
unstable and floored; the fill is read once every 2048 cycles against a frame of 2040, so it beats with the write
pattern; and a single gain cannot meet both the step and the settled figures. A single linear loop that keeps a
30 ppm step within about 120 samples of 128 must correct one whole sample of justification in under 0.16 s, which
moves the frame-averaged DAC clock by more than 0.1 ppm, so no choice of gains closes it.

Release 1.4
-----------

The loop of release 1.4 (interface specification, section VCXO loop) sums the fill error over one frame length,
keeps 23 fraction bits in its integrator and runs in an acquisition and a tracking gear. Every case of the
integration notes' gain table, a step of 60% of the pull of each sign, from reset and from a loop settled for 2.5 s
at the nominal remote rate, with the 30 Hz filter. The last three cases start the remote side at its justification
threshold, so that single 543 or 545 frames arrive from the start (one every 1.6 s at +0.02 ppm).

.. list-table::
   :header-rows: 1

   * - Pull, LOOP_GAIN, case
     - Damping ratio (tracking, acquisition)
     - Peak fill error
     - Overshoot
     - Settled (fill +-1 and tracking)
     - Fill in tracking
     - DAC clock in tracking
     - EGRESS_XRUN
   * - 10 ppm, 0xFD04, +-6 ppm from reset and settled
     - 0.83, 0.84
     - 13.8 to 14.8
     - 5.6 to 6.0%
     - 1.45 s
     - within 128 +- 0.83
     - +-0.018 ppm
     - none
   * - 25 ppm, 0xFD05, +-15 ppm from reset and settled
     - 0.66, 0.65
     - 25.2 to 25.9
     - 8.3 to 8.4%
     - 1.26 s
     - within 128 +- 0.56
     - +-0.021 ppm
     - none
   * - 50 ppm, 0xFE06, +-30 ppm from reset and settled
     - 0.66, 0.65
     - 50.3 to 50.7
     - 7.5%
     - 1.34 s
     - within 128 +- 0.63
     - +-0.017 ppm
     - none
   * - 100 ppm, 0xFE06, +-60 ppm from reset and settled
     - 0.93, 0.96
     - 58.8 to 59.0
     - 0.8%
     - 1.04 s
     - within 128 +- 0.50
     - +-0.005 ppm
     - none
   * - 50 ppm, 0xFE06, remote +0.02 ppm
     - 0.66, 0.65
     - 1.4
     -
     - 0.58 s
     - within 128 +- 0.90
     - +-0.038 ppm
     - none
   * - 50 ppm, 0xFE06, remote -0.3 ppm
     - 0.66, 0.65
     - 1.6
     -
     - 0.64 s
     - within 128 +- 0.57
     - +-0.058 ppm
     - none
   * - 50 ppm, 0xFE06, remote +3 ppm
     - 0.66, 0.65
     - 5.6
     -
     - 0.91 s
     - within 128 +- 0.63
     - +-0.019 ppm
     - none

Every case meets the targets of the interface specification: no EGRESS_XRUN, settled within the specified 2.0 s,
the frame-averaged fill within 128 +- 1 and, on the nominal board, the frame-averaged DAC clock within +-0.1 ppm.
While the loop is still in the acquisition gear the DAC clock moves by up to 0.36 ppm at each single justification
(the +0.02 ppm case), which is why the settled figures are counted from the tracking gear.

A first version of release 1.4's loop waited for 8,191 quiet windows (145 ms) before it entered tracking. It entered
near a zero crossing of the acquisition gear's last oscillation, with the DAC clock still 0.18 ppm off, and the
slower tracking gear let that drift into a fill error of 1.7 samples, still outside 128 +- 1 three seconds after the
nominal board's 30 ppm step. Waiting for 32,767 windows (0.58 s, DWELL_SHIFT 15) lets the acquisition transient
decay first, and is the reset value.

Not modelled: the VCXO's own noise and drift, temperature steps of the remote rate, and the startup of the egress
FIFO (each case starts with 128 samples in it). The closed-loop testbenches (unit and chip level) compare the RTL
with these figures.

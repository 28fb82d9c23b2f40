Loop gains over 40 dB of signal level
=====================================

``python3 model/gain_study.py`` runs the reference model's fixed-point
tracking loop at full rate with 2 LSB rms of noise, a dwell of 192 frames and
reference levels from -0.5 to -46 dBFS, for every pair of ``KP`` and ``KI``
shifts, and reports the worst frame at which a port first locks. The run
below is from commit 2232aa0, with the loop timing of the specification
(v at E + 8, g at E + 8). It takes about 7 s.

::

    worst first-lock frame over [-0.5, -10.0, -20.0, -30.0, -40.0, -46.0] dBFS
    and all ports (x unstable, m marginal, n never locked, . not run)
    KP\KI     2    3    4    5    6    7    8    9   10   11   12
        0      x    x    x    x    x    x    x    x    x    x    x
        1      x    x    x    x    x    x    x    x    x    x    x
        2      x    x    x    x    x    x    x    x    x    x    x
        3      .    x    x    x    x   16   16   16   16   16   16
        4      .    .    x    x    x    m   16   16   16   16   16
        5      .    .    .    x    x    x   16   16   16   16   16
        6      .    .    .    .    x    x    m   16   16   16    m

Because the error is normalized by the leading one of abs(w)^2, the stable
region does not move with the level (design review R2). The bench cases use
``KP`` 4 and ``KI`` 9, which keep 99% of the late frames locked at -46 dBFS
and lie two steps from instability in each gain.

With a zero-mean error in open loop, 100,000 frames move v by +245 LSB with
the round-to-nearest-even shift and by -49,729 LSB with a floor shift (at
``KI`` 9). In the closed loop at the nominal IF with no frequency offset, the
mean of v over the second half of a 1,024-frame dwell stays within 106 LSB at
-0.5 dBFS, against a spread of about 2,500 LSB rms, and within 9,034 LSB at
-40 dBFS against about 230,000 LSB rms.

The study uses the model alone. The ``gain`` bench run checks the RTL against
the model at -40 dBFS and near full scale, with v read back from the state
memory.

Reference model
===============

The reference model computes every value of the data path bit-exactly, from
the beats on the sample bus to the taps on the output port, with the
arithmetic of the Data path section of the specification. It is written in
Python 3. All fixed-point values are Python integers, and NumPy is used only to
make stimulus and in the model test. The testbench takes its expected values
from the model through the vectors described in Test cases, and a unit test
can import the model directly from ``model/channel_model.py``.

Functions
---------

====================================================================  ==================================================================
Function                                                              Result
====================================================================  ==================================================================
``capture(beats, body_len)``                                          Frame lock over a list of ``(smp_frame, I, Q)`` beats. Returns the
                                                                      frames that reach their header end, with headers, the stored
                                                                      tails and the tail-valid flags, and the count of lock losses.
``form_block(header, tail, tail_valid)``                              The 256-sample block, or ``None`` when the tail is not valid.
``transform(block, table)``                                           The estimate ``e[n]`` as 256 ``(I, Q)`` pairs and the noise sum.
``transform_trace(block, table)``                                     Every pass of the transform: ``x``, ``F1`` to ``F8``, ``Z``,
                                                                      ``I1`` to ``I8``. Entry ``p`` of a pass is point ``p`` of the
                                                                      region, that is word ``p div 2``, even point when ``p`` is even.
``track(estimate, noise_sum, state, state_valid, thr_mult, alpha)``   The new smoothed estimate ``s[n]`` and slope ``d[n]``.
``response_taps(s, d, q)``                                            The 256 port taps of quarter point ``q``.
``port_order(branches, lanes)``                                       The nominal order of the responses of one frame.
``run_frames(beats, table, body_len, thr_mult, alpha)``               Estimates, states and responses of every frame of an
                                                                      undisturbed run.
``chu_header()``, ``reciprocal_table(header)``                        The test header and its reciprocal table.
====================================================================  ==================================================================

The model covers capture and frame lock, the cyclic-block former, the
transform with its noise sum, the tracker, the extrapolation and the response
order. It does not model resets, table loads, hold-off, drops, skips, the ring
or BIST. For those cases the testbench must decide from the rules of the
specification which estimates and responses to expect, and it can still take
their values from the model.

The response order is worked out from planning estimates of 1,850 cycles a
branch in a two-lane engine (2,820 with one lane), 580 cycles in the tracker
and 2,048 cycles a response. Only the interleaving of branches depends on
these times. The design's own times are in the specification, section
Schedule.

Where the specification leaves a detail open, the model takes the following
reading:

* The noise sum wraps at 23 bits. It can only reach 2^23 when all 128 taps are
  -32,768 on both components.
* ``R[k]`` rounds each component half up, and values outside 16 bits saturate.

Test header and table
---------------------

The test header is the Chu sequence of root 5 with an amplitude of 1,448, so
it has an rms of 1,024 over both components and a peak of 1,448. Its spectrum
is flat, and the model's own FFT of it (``X1``, the header taken as a cyclic
block without a tail) has magnitudes from 722.8 to 724.9. The table
``R[k] = round(2^22 / X1[k])`` has components within +/-5,794. Through this
table, a unit tap gives ``e[0] = (8193, 1)`` and a port tap of 1,024.

Model test
----------

You run the model test with::

    python3 tests/model/test_model.py

It prints each check with its figure, then runs the same check on a bad input,
which must be rejected. The run with ``--bad`` feeds the bad inputs to every
check and ends with 7 failures and exit status 1.

The settled checks pass 16 test frames through four branches, each with its
own channel of four paths within 64 samples (magnitudes summing to 1.25) and
16 LSB rms of noise. The error is the energy of ``s[n] - 8192 h[n]`` over all
256 taps relative to the channel energy, averaged over frames 8 to 15 and the
four branches, with ``thr_mult`` 32 and ``alpha`` 2. The bad input for the
settled checks is the table of the Chu sequence of root 3. The FFT limits
allow for the half-up rounding of ``rs()``, which gives the FFT output a bias of
about 0.5 LSB on each component.

================================  ==============================================  ===============
Check                             Result                                          Limit
================================  ==============================================  ===============
FFT against ``numpy.fft``         rms 0.985 LSB, largest 3.06 LSB over 21 blocks  1.25 LSB, 4 LSB
Transform against floating point  rms 1.26 LSB, largest 5.16 LSB over 10 blocks   2 LSB, 8 LSB
Cyclic-block former               block equals the cyclic convolution             exact
Unit tap                          ``e[0] = (8193, 1)``, port tap ``(1024, 0)``    8 LSB, exact
Frame lock                        missing mark: frames 1 and 3 estimated, 1 loss  exact
Settled, silent body              -45.3 dB, largest tap error 0.0012              -40 dB, 0.002
Settled, full-scale body          -17.6 dB, largest tap error 0.0348              -15 dB, 0.05
Settled, wrong table              +0.8 dB and +0.4 dB, largest tap error 0.63     rejected
================================  ==============================================  ===============

The tap errors are in units of a unit tap (8,192). A single estimate without
smoothing has an error of -32.2 dB with a silent body and -2.0 dB with a
full-scale body, because the data in the stored tail enters 64 of the 256
block samples. The threshold and the smoothing bring it to the figures above.

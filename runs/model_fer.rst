.. ==============================================================================
.. model_fer.rst : frame error rate of truncated and exact lists
.. ==============================================================================

=============================================
Run record: frame error rate of the model
=============================================

1 Run
=====

The study decodes the same codewords with two decoders. The first is the
reference model, which is the truncated design (16-pair intrinsic lists, 5-bit
LLRs, ``NM`` = 16 and ``NM`` + 2 candidates per elementary check node). The
second uses the same layered schedule and stop rule with full 64-entry
messages, an exact min-sum check node and no saturation below the 8-bit
channel LLRs. Both take the channel LLRs of ``model/channel.py`` (BPSK on each
symbol bit, AWGN, rate 1/2, scale 2.0) with the cap at 20. A frame is in error
when the 88 decisions differ from the codeword sent, whether or not the
syndrome holds.

The run used four processes and took 237 s.

.. code-block:: text

   python3 model/fer.py

2 Result
========

Every point used 2,000 codewords, the same seeds for both decoders. The
table gives the frame error rate with its 95% Wilson interval, the mean
iteration count (a failing codeword counts 20) and the number of frames in
error whose syndrome held.

======  =============================  =====  ==========  =============================  =====  ==========
Eb/N0   Truncated FER (95%)            Iter   Undetected  Exact FER (95%)                Iter   Undetected
======  =============================  =====  ==========  =============================  =====  ==========
3.0 dB  0.3110 (0.2911 to 0.3316)      9.06   194         0.0440 (0.0359 to 0.0539)      2.94   77
4.0 dB  0.0915 (0.0796 to 0.1049)      3.95   48          0.0060 (0.0034 to 0.0105)      1.87   9
5.0 dB  0.0165 (0.0118 to 0.0231)      1.86   4           0.0010 (0.0003 to 0.0036)      1.27   2
======  =============================  =====  ==========  =============================  =====  ==========

The report lines were:

.. code-block:: text

                      truncated lists                        exact lists
   Eb/N0  codewords       FER    95% interval   iter  undet       FER    95% interval   iter  undet
   3.0         2000    0.3110  0.2911-0.3316   9.06    194    0.0440  0.0359-0.0539   2.94     77
   4.0         2000    0.0915  0.0796-0.1049   3.95     48    0.0060  0.0034-0.0105   1.87      9
   5.0         2000    0.0165  0.0118-0.0231   1.86      4    0.0010  0.0003-0.0036   1.27      2
   elapsed 237 s with 4 processes

3 Findings
==========

The truncated design loses about 1.5 dB against exact lists. Its frame error
rate of 0.0165 at 5.0 dB is reached by exact lists at about 3.5 dB, found by
log-linear interpolation between their 3.0 and 4.0 dB points. It also needs
1.5 to 3 times the iterations of exact lists at each point. The run does not split
this loss between the intake truncation, the 5-bit saturation and the
candidate limit of the elementary check node.

Most frame errors of exact lists, and a third of those of the truncated
design at 3.0 dB, pass the syndrome with a wrong codeword. The code has
codewords of weight 6. ``model/check_code.py`` finds 242 cycles of length 12
in the graph, and 110 of them satisfy their own parity equations. One of the
undetected errors seen (symbols 19, 47, 49, 51, 76 and 78 changed) is such a
codeword. Because every variable has two edges, a cycle of length 12 is the
shortest structure that can carry a codeword, and its coefficients decide
whether it does.

4 Limits of confidence
======================

Note the following limits:

- At 5.0 dB the exact decoder saw 2 errors in 2,000 frames, so its rate is
  known only to lie between 0.0003 and 0.0036.
- The exact decoder is min-sum, not belief propagation, and so is not a bound
  on the code.
- The channel is ideal BPSK over AWGN with no timing, phase or quantizer
  effects ahead of the 8-bit channel LLRs.
- The mean iteration counts depend on the cap, because every failing
  codeword counts 20.

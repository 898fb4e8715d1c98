.. ==============================================================================
.. model_fer.rst : frame error rate at NM = 12, 16 and exact lists
.. ==============================================================================

=============================================
Run record: frame error rate of the model
=============================================

1 Runs
======

The study decodes the same codewords with three decoders. Two are the
reference model, the design at ``NM`` = 12 and the plan at ``NM`` = 16, both
with 16-pair intrinsic lists, 5-bit LLRs and ``NM`` + 2 candidates per
elementary check node. The third uses the same layered schedule and stop
rule with full 64-entry messages, an exact min-sum check node and no
saturation below the 8-bit channel LLRs. All take the channel LLRs of
``model/channel.py`` (BPSK on each symbol bit, AWGN, rate 1/2, scale 2.0)
with the cap at 20. A frame is in error when the 88 decisions differ from
the codeword sent, whether or not the syndrome holds.

The second run limits the variable-node update of both truncated decoders
to the first 12 intrinsic pairs, the fetch that a check slot of 14 cycles
would allow without reuse of shared words (specification, section 1). Both
runs used four processes.

.. code-block:: text

   python3 model/fer.py                    183 s
   python3 model/fer.py --candidates 12    269 s

Both runs were made on the per-edge coefficient table of the specification,
section 2.2. The earlier record of this study was made before that table
replaced coefficients constant over each circulant, and its figures do not
apply to the code.

2 Result
========

Every point used 2,000 codewords, the same seeds for every decoder. The
table gives the frame error rate with its 95% Wilson interval and the mean
iteration count (a failing codeword counts 20). No frame in error passed the
syndrome in either run.

======  ===========  =============================  =====  =============================  =====
Eb/N0   Candidates   ``NM`` = 12 FER (95%)          Iter   ``NM`` = 16 FER (95%)          Iter
======  ===========  =============================  =====  =============================  =====
3.0 dB  16           0.2625 (0.2437 to 0.2822)      7.12   0.2625 (0.2437 to 0.2822)      7.12
4.0 dB  16           0.0860 (0.0745 to 0.0991)      3.33   0.0860 (0.0745 to 0.0991)      3.33
5.0 dB  16           0.0145 (0.0101 to 0.0207)      1.48   0.0145 (0.0101 to 0.0207)      1.45
3.0 dB  12           0.5130 (0.4911 to 0.5349)      11.44  0.5130 (0.4911 to 0.5349)      11.43
4.0 dB  12           0.2090 (0.1917 to 0.2274)      5.55   0.2090 (0.1917 to 0.2274)      5.54
5.0 dB  12           0.0480 (0.0395 to 0.0583)      2.10   0.0480 (0.0395 to 0.0583)      2.07
======  ===========  =============================  =====  =============================  =====

Exact lists decoded every frame of both runs (0 of 2,000 at each point,
interval 0 to 0.0019), in 1.92, 1.31 and 1.04 iterations on average.

The report lines of the first run were:

.. code-block:: text

   intrinsic candidates 16
                      NM 12                                  NM 16                                  exact lists
   Eb/N0  codewords       FER    95% interval   iter  undet       FER    95% interval   iter  undet       FER    95% interval   iter  undet
   3.0         2000    0.2625  0.2437-0.2822   7.12      0    0.2625  0.2437-0.2822   7.12      0    0.0000  0.0000-0.0019   1.92      0
   4.0         2000    0.0860  0.0745-0.0991   3.33      0    0.0860  0.0745-0.0991   3.33      0    0.0000  0.0000-0.0019   1.31      0
   5.0         2000    0.0145  0.0101-0.0207   1.48      0    0.0145  0.0101-0.0207   1.45      0    0.0000  0.0000-0.0019   1.04      0
   elapsed 183 s with 4 processes

3 Findings
==========

With all 16 intrinsic pairs as candidates, ``NM`` = 12 fails on exactly the
frames that fail at 16, and needs at most 0.03 more iterations on average.
The cost of the shorter messages is therefore not seen on 2,000 frames per
point. The frames that fail are lost to the intake, not to the messages:
where the sent symbol is not among a variable's 16 intrinsic candidates, no
list ever holds it.

Taking only the first 12 intrinsic pairs doubles the frame error rate at
3.0 dB and more than triples it at 5.0 dB, at either truncation length, and
raises the mean iteration count by 40% to 70%, which would also cost
throughput. The design therefore keeps all 16 candidates.

The truncated design loses more than 2 dB against exact lists: exact lists
decode every frame at 3.0 dB, where the truncated design fails on a quarter.

4 Limits of confidence
======================

Note the following limits:

- Exact lists saw no error at any point, so their rate is only bounded,
  below 0.0019 at 95%.
- Equal frame error rates at 12 and 16 on these frames bound the difference
  only to the intervals above. A run of more frames was not made.
- The channel is the model's, with one LLR scale (2.0). The demodulator's
  own scaling was not studied.

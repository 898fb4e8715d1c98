.. ==============================================================================
.. murphi.rst : dispatch protocol model runs
.. ==============================================================================

===============================================
LDPC decoder pool ``ldpc_pool``: Murphi runs
===============================================

1 Results
=========

The two models of the dispatch protocol (the specification, section 9) were
run with Rumur 2025.02.02 by ``make model`` in ``model/murphi``. The verifiers
were compiled with ``gcc -O2 -mcx16`` and ran on two threads. Both models
and both equal-lane copies pass. The last lines of each report are below.

.. code-block:: text

   dispatch_messages         No error found.
                             7702872 states, 34442472 rules fired in 94s.
   dispatch_pipeline         No error found.
                             639949 states, 20478368 rules fired in 178s.
   dispatch_pipeline_equal1  No error found.
                             183865 states, 5883680 rules fired in 40s.
   dispatch_pipeline_equal2  No error found.
                             1695289 states, 54249248 rules fired in 489s.

ECO 1 takes ``u_lane0`` from three register stages to two, so the lanes to
engines 0 to 3 now have 2, 2, 2 and 1 stages (3, 2, 2 and 1 in release 1.0).
The pipeline model's lanes of 2 and 1 stages stand for the 2-stage lanes and
the 1-stage lane. Two lanes of equal depth, as to engines 0 to 2, are checked
in copies made by the Makefile with both lanes at one stage
(``dispatch_pipeline_equal1``) and at two (``dispatch_pipeline_equal2``).
The copy at two stages needs more than the five minutes of the other runs,
so it has a limit of fifteen. In an earlier run under the five-minute limit
it was cut off after 1.62 million states, with no error.

The table gives the figures of the ``make model`` run after ECO 1. Memory is
the peak resident size. The first two models gave the same state and rule
counts before the ECO, in 127 s and 227 s.

============================  ==========  =========  ===========  =====  ======
Model                         State bits  States     Rules fired  Time   Memory
============================  ==========  =========  ===========  =====  ======
``dispatch_messages``         191         7,702,872  34,442,472   94 s   446 MB
``dispatch_pipeline``         244         639,949    20,478,368   178 s  41 MB
``dispatch_pipeline_equal1``  196         183,865    5,883,680    40 s   13 MB
``dispatch_pipeline_equal2``  244         1,695,289  54,249,248   489 s  126 MB
============================  ==========  =========  ===========  =====  ======

``make counterexamples`` rebuilds the pipeline model with each of rules 4 and 5
of the specification's section 9.1 turned off, and passes only if each copy
fails with its own assertion.

.. code-block:: text

   no_ready_bypass   Assertion failed: beat accepted with no free buffer
                     212 states, 2096 rules fired in 0s (trace of 8 cycles)
   no_credit_queue   Assertion failed: two buffers released in one cycle
                     230 states, 3170 rules fired in 0s (trace of 7 cycles)

The counts up to a failure differ from run to run, because two threads
search at once.

2 Message model cut down
========================

The first message model gave every good codeword a number modulo 4 and sent
the first word of a stream as a step of its own. It had explored 25.5 million
states when the five-minute limit stopped it. The number was replaced by one
generation bit per tag, which still tells a stale result from a fresh one,
and the first word is now sent in the step that starts the codeword. Arrival
order is held instead by the invariant that the tags in use form one window
from the release tag. A copy in which a frame error skips its tag fails this
invariant at once, so the check still has force.

================================  ============  ===========  ========
Message model                     States        Time         Result
================================  ============  ===========  ========
Codeword number, separate first   over 25.5 M   over 300 s   cut off
word
Generation bit, merged first      7,702,872     127 s        pass
word
================================  ============  ===========  ========

3 Counterexamples
=================

C1 is found when ``llr_ready`` is computed from the credit counts held in the
register, which the interface document alone allows. A codeword with
``llr_last`` on its first beat takes the last buffer, ``llr_ready`` stays
high, and the next beat is taken with no buffer free. The next ``llr_ready``
now counts the updates of the same cycle.

C2 is found when each release of an engine is pulsed in its own cycle. An
``in_abort`` reaches engine 0 in the cycle in which its other buffer stops
decoding, and one of the two credits has no pulse. The engine now counts the
releases that are due and pulses one a cycle.

Both are listed with their tests in the specification, section 9.3.

4 Not checked
=============

The pipeline model runs at the reduced sizes given in the specification's
section 9.2, and its run of 181 s leaves little room under the limit, so a
larger burst was not tried. Equal lanes of two stages are checked only by the
by-hand run above, which ``make model`` does not repeat. Neither model covers
a core reset, the iteration cap crossing or the intake latency. The deadlock
check is the liveness property that a decoded codeword can be delivered from
every reachable state. Rumur's default deadlock check was also on and found no
state without progress.

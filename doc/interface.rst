.. ==============================================================================
.. interface.rst : ports, protocols and ring registers
.. ==============================================================================

==========================================
LDPC decoder pool ``ldpc_pool``: interface
==========================================

1 Top-level ports
=================

Every port of ``ldpc_pool`` is listed below. Supplies are pins of the layout
and do not appear in the RTL.

================  =====  ======  ============  ===================================================
Port              Dir    Width   Clock         Function
================  =====  ======  ============  ===================================================
``ref_clk``       in     1                     25 MHz PLL reference; core clock in bypass
``core_rst_n``    in     1       async         Core reset, active low
``pll_bypass``    in     1       strap         1 runs the core on ``ref_clk``
``llr_clk``       out    1                     Core clock, forwarded beside the LLR pins
``llr_valid``     in     1       ``clk_core``  Beat valid
``llr_ready``     out    1       ``clk_core``  Beat accepted when high with ``llr_valid``
``llr_last``      in     1       ``clk_core``  Last beat of a codeword
``llr_data``      in     128     ``clk_core``  Sixteen 8-bit channel LLRs
``dec_clk``       out    1                     Core clock, forwarded beside the decoded pins
``dec_valid``     out    1       ``clk_core``  Word valid
``dec_ready``     in     1       ``clk_core``  Word taken when high with ``dec_valid``
``dec_last``      out    1       ``clk_core``  Fifth word of a codeword
``dec_data``      out    64      ``clk_core``  Ten decoded symbols in bits 59:0
``dec_iter``      out    5       ``clk_core``  Iterations run, on every word
``dec_pass``      out    1       ``clk_core``  All parity checks hold, on every word
``ring_clk``      in     1                     20 MHz ring clock
``ring_rst_n``    in     1       async         Ring reset, active low
``ring_cs_n``     in     1       ``clk_ring``  Frame select, active low
``ring_sdi``      in     1       ``clk_ring``  Serial data in, LSB first
``ring_sdo``      out    1       ``clk_ring``  Serial data out, LSB first
``scan_clk``      in     1                     25 MHz scan shift clock
``scan_en``       in     1       ``clk_scan``  Scan shift enable
``test_mode``     in     1       strap         Test mode
``scan_in``       in     10      ``clk_scan``  Chain inputs
``scan_out``      out    10      ``clk_scan``  Chain outputs
================  =====  ======  ============  ===================================================

Scan chain ``2 e + c`` is chain ``c`` of ``u_engine<e>`` for ``e`` = 0 to 3, and
chains 8 and 9 are the top's own. The scan outputs are driven low in the RTL
and connected when scan is inserted.

``llr_clk`` and ``dec_clk`` carry the core clock in every mode (``clk_core``,
``clk_ref`` in bypass, ``clk_scan`` in shift). They leave the core clock tree
at the mean clock arrival of the port registers, so the neighbours launch and
capture against the clock that the port budgets count from. Section 6 of the
integration notes gives the skew.

2 LLR input port
================

A transfer takes place at a rising edge of the core clock where ``llr_valid``
and ``llr_ready`` are both high. ``llr_valid`` may fall and ``llr_data`` may
change before a beat is taken. Only transfers count. A symbol is four beats in
element order: beat ``b`` carries the LLRs of symbol values ``16 b`` to
``16 b + 15``, value ``16 b + k`` in ``llr_data[8 k + 7 : 8 k]``. A codeword is
352 beats, symbols 0 to 87 in order, with ``llr_last`` on the last.

A codeword ends at the first beat that carries ``llr_last`` or at its 352nd
beat, whichever comes first. The next accepted beat starts a new codeword. A
codeword that ends early (``llr_last`` before beat 352) or late (beat 352
without ``llr_last``) is a frame error. It is dropped, produces no output, and
sets the sticky ``FRAME_ERR`` flag. The next codeword is decoded normally.
Every frame error sets ``FRAME_ERR`` once it has crossed to ``clk_ring``,
however closely errors follow each other (section 8). A core reset that
asserts after the first core clock edge following the edge that takes the
erroneous codeword's last beat keeps the error, also while ``ring_clk`` is
stopped, and ``FRAME_ERR`` is set once ``ring_clk`` runs (bench ``make
frame-reset`` on the RTL). An error whose last beat is taken during a ring
reset, or at the first core clock edge after its release, is not kept, and
one taken at the second edge may be lost. In func mode a PLL reset
(``PLL_RST`` or a lost lock) also clears an error that has not yet crossed,
which takes about three ``ring_clk`` cycles.

``llr_ready`` is driven from a register. It is low during a core reset, until
the core holds the current iteration cap, and at a codeword boundary while no
reorder slot or no engine buffer is free. Within a codeword it stays high, so
a codeword is never stalled once started.

A frame error returns its reorder slot and its engine buffer. ``llr_ready``
counts the slot as free from the edge that takes the erroneous codeword's last
beat, and the buffer from the 26th core clock edge after it, or up to the 28th
when that beat is taken within two cycles of the last beat of a complete
codeword. These are the figures of ``u_engine0``, whose lane is the longest,
from the bench ``make frame-return`` on the RTL.

3 Decoded output port
=====================

A transfer takes place at a rising edge where ``dec_valid`` and ``dec_ready``
are both high. Each codeword is five words, the fifth with ``dec_last``.
``dec_iter`` and ``dec_pass`` are constant over its five words. Codewords leave
in the order in which their first LLR beat was accepted, frame errors
excepted. ``dec_ready`` may stay low for any time. No word is lost or repeated,
and ``dec_valid`` does not fall before its word is taken. ``dec_valid`` is low
during a core reset.

4 Engine ports
==============

All engine ports are synchronous to ``clk``, except ``rst_n``, which is
asserted asynchronously and released through the engine's own synchronizer.

==================  =====  =====  ================================================
Port                Dir    Width  Function
==================  =====  =====  ================================================
``clk``             in     1      Engine clock
``rst_n``           in     1      Reset, active low
``in_valid``        in     1      Intrinsic word valid
``in_last``         in     1      Word 241 of a complete codeword
``in_abort``        in     1      Final word of a dropped codeword; data ignored
``in_tag``          in     4      Reorder slot of the codeword, on every word
``in_data``         in     64     Intrinsic stream word
``in_credit``       out    1      One-cycle pulse, one intrinsic buffer released
``out_req``         out    1      A result is waiting
``out_grant``       in     1      One-cycle pulse, send the result burst
``out_valid``       out    1      Result word valid
``out_last``        out    1      Fifth result word
``out_tag``         out    4      Tag of the result, on every word
``out_data``        out    64     Result word
``out_iter``        out    5      Iterations run, on every word
``out_pass``        out    1      Pass flag, on every word
``cfg_iter_cap``    in     5      Iteration cap, taken when a codeword starts decoding
``stat_busy``       out    1      The engine holds a codeword
``scan_en``         in     1      Scan shift enable
``test_mode``       in     1      Test mode
``scan_in``         in     2      Chain inputs
``scan_out``        out    2      Chain outputs
==================  =====  =====  ================================================

4.1 Intrinsic stream
--------------------

Words of one codeword arrive with ``in_valid``, at most one a cycle, in order
0 to 241. A stream ends with exactly one word that carries ``in_last`` or
``in_abort``. ``in_last`` comes only on word 241. ``in_abort`` may come in
place of any word, the first included, and counts only with ``in_valid``. The dispatcher sends a stream only
against a credit, so a free buffer always waits for it. The engine writes
buffer 0 first and turns to the other buffer after each complete stream. An
aborted stream leaves the write buffer where it is, and its credit pulse
follows within 8 cycles.

4.2 Credits
-----------

The dispatcher starts with two credits for each engine after reset. It spends
one when it starts a stream and regains one at each ``in_credit`` pulse. An
engine pulses ``in_credit`` once for each aborted stream and once when
decoding of a buffer stops.

4.3 Result burst
----------------

``out_req`` rises when the result buffer is occupied and falls when the
registered ``out_grant`` is seen. The burst starts 1 to 3 cycles after
``out_grant`` at the port and is five consecutive words with ``out_valid``,
the fifth with ``out_last``. While ``out_valid`` is low, ``out_data``,
``out_tag``, ``out_iter`` and ``out_pass`` are 0. ``stat_busy`` is high while
a buffer is loading or full, a decode runs, a result waits or a credit pulse
is pending. ``out_grant`` is only given to an engine whose ``out_req`` is
high, and never to a second engine before the last word of the first burst has
arrived at the reorder buffer.

5 Ordering where requests meet
==============================

=====================================  =================================================================
Meeting                                Outcome
=====================================  =================================================================
Reorder SRAM write and read            A burst word writes in its cycle; a release read waits. Bursts never stall
Message store read and write           Never the same word, by the hazard rule; the RTL asserts it
Intrinsic buffer write and read        Never the same SRAM: a buffer is written only while free
Credit pulse and stream start          Both counted in one cycle; the order is free
Two buffer releases in one engine      One ``in_credit`` pulse a cycle, the second in a later cycle
``llr_ready`` and same-cycle updates   The next ``llr_ready`` counts the credit and tag taken by a beat accepted in this cycle
Two engines requesting at once         The lowest-numbered engine is granted first
Engine choice for a new codeword       An idle engine (two credits) first, lowest number first; else the lowest with one credit
Tag release and tag allocation         A tag freed in a cycle may be allocated in the next
Ring update and core cap handshake     The core takes the cap from the ring's last completed update; an update during a handshake is taken by the next one
Ring capture and status change         Status is sampled at the last rising ``ring_clk`` edge before the frame
=====================================  =================================================================

6 Reorder buffer and tags
=========================

The dispatcher gives each codeword a tag from 0 to 11 in rotation when its
first beat is accepted. A frame error returns the tag, and the next codeword
takes the same one. The reorder buffer releases slots in tag order. A slot is
free again once its fifth word has been read from the SRAM toward the decoded
port FIFO. The FIFO holds at least six words, and a read is only issued
against a free FIFO entry, counting reads in flight.

7 Register ring
===============

7.1 Frame
---------

``ring_cs_n`` and ``ring_sdi`` are sampled at rising edges of ``ring_clk``, and
``ring_sdo`` changes after rising edges. A frame is the run of rising edges
with ``ring_cs_n`` low. While ``ring_cs_n`` is high, the 32-bit shift register
loads the current register values at every edge (capture). At each edge with
``ring_cs_n`` low it shifts toward bit 0, taking ``ring_sdi`` into bit 31.
``ring_sdo`` shows bit 0 of the shift register, so bit ``k`` of the capture
appears before edge ``k + 1`` of the frame. At the first edge with
``ring_cs_n`` high after a frame of exactly 32 edges, the register is taken
(update). A capture at the edge of an update loads the values from before the
update. A frame of any other length changes nothing.

A read shifts 32 bits out. A write shifts in the new values, and the old
values come out at the same time. To leave fields unchanged, software writes
back what it reads with bit 24 cleared, since a 1 there clears ``FRAME_ERR``.
The frame logic itself has no reset, so a frame may start at the first
``ring_clk`` edge after ``ring_rst_n`` rises. An update during a ring reset
changes nothing, because the registers are held, and a read during a ring
reset returns the reset values, the divider fields only from the third
``ring_clk`` edge of the reset.

7.2 Registers
-------------

============  =============  ======  =====  ======================================================
Bits          Field          Access  Reset  Function
============  =============  ======  =====  ======================================================
0             ``PLL_RST``    RW      0      1 holds the PLL in reset
6:1           ``REFDIV``     RW      5      Reference divider
14:7          ``FBDIV``      RW      96     Feedback divider
18:15         ``POSTDIV``    RW      4      Output divider
23:19         ``ITER_CAP``   RW      20     Iteration cap; 0 counts as 1, above 20 as 20
24            ``FRAME_ERR``  RW1C    0      Sticky frame error; writing 1 clears it
25            ``LOCK``       RO      0      PLL lock, synchronized to ``ring_clk``
29:26         ``BUSY``       RO      0      ``stat_busy`` of engines 3 to 0, synchronized
31:30         reserved       RO      0      Read as 0, writes ignored
============  =============  ======  =====  ======================================================

The divider fields are taken only by an update that finds ``PLL_RST`` set and
leaves it set. An update that also changes ``PLL_RST`` takes the new
``PLL_RST`` and keeps the old dividers, so the dividers never change on the
edge that releases the PLL. Software sets ``PLL_RST``, then writes the
dividers with ``PLL_RST`` still set, then clears ``PLL_RST``. A frame error
that comes in the same cycle as a clearing write keeps the flag set.

8 Crossings
===========

===================  ===============  ===============  =================================================
Signal               From             To               Scheme
===================  ===============  ===============  =================================================
``ITER_CAP``         ``clk_ring``     core clock       Toggled request and acknowledge, each through a
                                                       two-stage synchronizer, and a holding register
``FRAME_ERR`` event  core clock       ``clk_ring``     Four-phase request and acknowledge, each through
                                                       a two-stage synchronizer, and a pending flag
``BUSY``             core clock       ``clk_ring``     Two-stage synchronizer per bit, status only
``LOCK``             PLL              core, ring       Two-stage synchronizer in each domain
PLL reset            ``clk_ring``     core reset       Asynchronous assertion of the core reset
Dividers             ``clk_ring``     PLL              Quasi-static, change only in PLL reset
===================  ===============  ===============  =================================================

``BUSY`` falls one to two ``ring_clk`` cycles after its engine's
``stat_busy``, and a frame returns the status of its last ``ring_clk`` edge
with ``ring_cs_n`` high. ``stat_busy`` falls once the engine's result burst
has been sent, about 12 core cycles (100 ns) before the last word of that
result leaves ``dec_data``. A frame that starts within about one
``ring_clk`` cycle of that word can therefore still show the engine busy.

The core requests the cap by toggling its request. The ring side answers by
loading a holding register with ``ITER_CAP`` and toggling its acknowledge.
The core takes the holding register in the cycle in which the synchronized
acknowledge matches its request, and toggles the request again in that
cycle, so the register is stable whenever the core reads it. The core
repeats this continuously, so it follows the ring within about 6
``ring_clk`` cycles. A core reset clears both sides of the exchange, the ring
side too while ``ring_clk`` is stopped, and the first match after it only
sends a request. After a core reset the core's cap is not yet valid, and
``llr_ready`` stays low until the first complete exchange, which takes at
least two ``ring_clk`` edges and two core clock edges. After a ring reset
the ring answers with the reset value 20. While ``ring_clk`` is stopped the
core keeps its last cap, and after a core reset ``llr_ready`` stays low until
``ring_clk`` runs again. In bypass, a ring reset alone that asserts at the
edge of an answer can give the core, for one exchange, a cap made of bits of
the old value and of 20.

A frame error sets a pending flag in the core. Once the ring's acknowledge
of the previous request has fallen, the flag raises the request and clears
itself, and errors found meanwhile wait in the flag for the next request. The
ring side sets ``FRAME_ERR`` when it sees the request rise, and the request
falls once the core sees the acknowledge. Closely spaced errors are therefore
never lost. Neither side takes the core reset. Both take the ring reset, and
in func mode the core side is also held in reset while ``LOCK`` is low,
because the core clock stops while the PLL is held and the core side must
still be in reset when it starts. The ring side answers only while its
synchronized ``LOCK`` is high (or in bypass and test mode), so it never takes
the core side's state before that reset has acted. A core reset that asserts
within the setup time of the edge that takes an error can leave the pending
flag unresolved for that core cycle. The error is then kept or not, as for a
reset one edge later or earlier.

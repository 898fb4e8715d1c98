.. ==============================================================================
.. specification.rst : LDPC decoder pool datasheet
.. ==============================================================================

==============================================
LDPC decoder pool ``ldpc_pool``: specification
==============================================

1 Design
========

``ldpc_pool`` decodes a quasi-cyclic non-binary LDPC code over GF(64) for a
deep-space telemetry receiver. It is built in IHP SG13G2 and runs at 120 MHz.
Channel LLRs arrive from the demodulator on a 128-bit valid/ready port. Each
codeword is decoded by layered extended min-sum in one of four identical
hardened engine partitions (``ldpc_engine``, instances ``u_engine0`` to
``u_engine3``). Decoded codewords leave in arrival order on a 64-bit
valid/ready port toward the frame processor, each with its iteration count and
a pass flag.

The top level holds the intake sorter, the dispatcher, the reorder buffer, a
daisy-chained register ring, the clock and reset unit and the PLL, which is a
black box. There are 17 SRAMs, one at the top and four in each engine.

The table gives the main figures.

========================================  ==============================
Figure                                    Value
========================================  ==============================
Core clock                                120 MHz (8.333 ns)
Code                                      88 GF(64) symbols, rate 1/2
Message truncation ``NM``                 12 pairs
Cycles per check                          ``NM`` + 2 = 14
Cycles per iteration                      44 x 14 = 616
Iteration cap                             20
Codeword interval at 8 iterations         1,247 cycles (1,650 at most)
Decoded throughput at 8 iterations        about 25 Mb/s
========================================  ==============================

The block holds about 2.3 times the cells that the requirements planned. At
``NM`` = 12 an engine holds about 42,000 logic cells against the
17,000 estimated, and the top's own logic about 27,000 against 15,000, so
the four engines and the top hold about 194,000 logic cells against the
83,000 of the requirements. The plan is corrected to these figures. Logic
cells are the size check's figure, the synthesized netlist with buffers and
ties aside, while the requirements count placed cells, which also hold the
clock trees and the repair and hold buffers of the layout. The table gives the counts of the trial synthesis at ``NM`` = 12
and those of release 1.1 at 16 (run record of the trial synthesis at
``NM`` = 12).

=========================  =======  =====================  =====================
Level                      Planned  Logic cells, NM = 12   Logic cells, NM = 16
=========================  =======  =====================  =====================
``ldpc_engine``, each      17,000   41,841                 46,210
``ldpc_pool``, own logic   15,000   26,941                 26,941
Four engines and the top   83,000   194,305                211,781
=========================  =======  =====================  =====================

Most of the engine's cells hold its check pipeline. About 44 lists are in
flight in its five stages (the fetched intrinsic and message lists, the
variable-node sort lists, three copies of the check-node inputs, the forward
and backward lists and the outputs), and every bit has its load or hold
logic. At ``NM`` = 12 a list has 132 bits instead of 176, but the intrinsic
lists keep 176, the variable-node update sums two candidates a cycle and the
intrinsic store keeps each block's shared word. At the top, four fifths of
the cells are the intake sorter, which sorts each beat's 16 LLRs and merges
the sorted runs in pipeline stages to meet 8.333 ns. The table gives the
synthesized cells of each engine unit at 12 and at 16, buffers and ties
included and SRAM macros left out, so its totals exceed the logic cells
above by about 3,000.

=====================================  =======  =======
Engine unit                            NM = 12  NM = 16
=====================================  =======  =======
Check-node unit (``cnu``, six ECNs)    14,629   19,660
Variable-node update (four ``vnu``)    15,086   12,399
Decision (four ``decision``)           4,590    6,373
Message store (``mstore``)             1,781    3,527
Syndrome test (``syndrome``)           3,135    2,869
Control (``engine_ctrl``)              2,370    2,124
Intrinsic store (``istore``)           2,726    1,934
Port registers and reset               454      458
Total                                  44,771   49,344
=====================================  =======  =======

The truncation length is 12, the smallest value that the requirements
accept, because it sets the size of every list register in the check
pipeline. The variable-node update still takes all 16 intrinsic pairs as
candidates (section 4.2). At 12 the model fails on the same frames of the
frame error study as at 16, while taking only the first 12 intrinsic pairs
would raise the frame error rate at 5.0 dB from 0.0145 to 0.048 (run record
of the model's frame error rate). A check slot of 14
cycles is too short to read a check's intrinsic lists word by word and to
sum 16 candidates one a cycle, so the intrinsic reads reuse the word that
consecutive checks share and start two cycles before the slot (section
5.1), and the variable-node update takes two candidates a cycle (section
6.2).

2 Code
======

2.1 Structure
-------------

The code has N = 88 symbols of GF(64), K = 44 information symbols and 44
parity checks. It is quasi-cyclic with lifting size Z = 22 over a base matrix
of 2 rows and 4 column blocks, all entries nonzero. Variable ``v = 22 j + k``
lies in column block ``j`` (0 to 3) at position ``k`` (0 to 21). Check
``c = 22 r + i`` lies in layer ``r`` (0 or 1) at position ``i``.

Check (r, i) joins one variable in each column block:

.. code-block:: text

   v(r, i, j) = 22 j + (i + S[r][j]) mod 22

Its parity equation is the GF(64) sum over ``j`` of ``H[r][i][j] * x[v(r, i, j)]``,
which must be zero. Every variable has exactly one edge in each layer, so there
are 176 edges.

2.2 Shifts and coefficients
---------------------------

The field is GF(2)[x] modulo x^6 + x + 1, with alpha = 2 as its primitive
element. Addition is a bitwise XOR of the 6-bit symbols. The shifts are
constant over each circulant.

=========  ====================
Layer      Shifts S[r][0..3]
=========  ====================
0          0, 4, 10, 17
1          14, 17, 20, 3
=========  ====================

The coefficient of each edge is ``H[r][i][j] = alpha^E[r][i][j]``, where the
exponent depends on the layer, the check position and the column block. The
table gives ``E[r][i][0..3]``.

=====  ==================  ==================
Index  Layer 0 exponents   Layer 1 exponents
=====  ==================  ==================
0      20,  1, 40,  4      17, 27, 16, 41
1       3,  9, 38, 17      29, 27,  9, 13
2      16, 13, 23, 39       2,  3, 18, 47
3      56, 39, 61, 13      18, 59, 25, 32
4       2,  5, 59, 58      26, 11, 28, 23
5       8, 15, 40, 11      18, 24, 37, 47
6      27,  3, 49, 36      19, 24, 16, 35
7       7, 55, 14, 40      48,  2, 34, 45
8       0,  1, 52, 31      14, 32, 58, 12
9      36, 37, 23, 36      15, 31, 43, 12
10     62, 22, 14, 22      40, 50, 39, 35
11      0,  2, 19, 35      16, 15, 49, 17
12      9, 46,  0, 17      54, 36, 44,  0
13     13, 17, 30,  6       5, 44, 24,  7
14      5,  6, 39, 36      41,  8, 46, 26
15     40, 62, 57, 11      57, 53, 61, 24
16     39, 62, 14, 60      56, 42, 62,  1
17     58,  9, 16, 26       4, 51, 18, 10
18      1, 28,  0, 58      51, 44, 31, 39
19     26, 43, 49, 21      13, 28, 18,  8
20     56,  5, 40, 52      47,  2, 25, 15
21      1, 47, 39,  5      49, 37,  3,  5
=====  ==================  ==================

The shift differences ``S[0][j] - S[1][j]`` are 8, 9, 12 and 14 modulo 22.
They are distinct, so the graph has no 4-cycles, and no two pairs of them have
equal sums modulo 22, so it has no 8-cycles and its girth is 12. With a
coefficient constant over each circulant, every 12-cycle that runs through
three column blocks in both directions satisfies its own parity equations,
which gives 110 codewords of weight 6. The exponents above were drawn at
random and corrected until no cycle of length 12 or 16 carries a codeword.
Column blocks 2 and 3 form an invertible parity part, so symbols 0 to 43 carry
the information and symbols 44 to 87 the parity. The code check
(``model/check_code.py``) verifies the girth, the cycle codewords, the parity
rank and the hazard distance below.

2.3 Check order and pipeline hazard
-----------------------------------

Each iteration processes layer 0 checks 0 to 21 and then layer 1 checks 0 to
21, one check per slot of 14 cycles, and the next iteration follows without a
gap. A check reads the message on the other edge of each of its variables,
which a check of the other layer wrote. With these shifts the nearest later
reader of any message is 8 slots after its writer, across the layer boundary
and across the iteration boundary. A check must therefore finish writing its
messages within the 7 slots that follow the slot in which it reads. The engine
asserts this in the RTL, and the reference model checks the distance.

3 Message format
================

A pair is a 6-bit symbol and a 5-bit LLR, packed as ``{symbol[5:0], llr[4:0]}``
in 11 bits. A smaller LLR is more likely. A list holds pairs sorted by LLR
with its first LLR equal to 0. An LLR of 31 marks an invalid pair, which is
always stored as symbol 0, LLR 31. Sums are saturated at 31, so a saturated
candidate is invalid.

An intrinsic list has 16 pairs (176 bits) and holds 16 distinct symbols.
Only the intrinsic list keeps real symbols on pairs with LLR 31. A message
and every list of the check pipeline have ``NM`` pairs (132 bits). Pair ``p``
of a list lies at bits ``11 p + 10`` to ``11 p``.

A lookup of symbol ``s`` in a message returns the LLR of the valid pair that
holds ``s``. A symbol that no valid pair holds takes the LLR of the message's
last pair (pair ``NM`` - 1), which is 31 where that pair is invalid.

4 Decoding algorithm
====================

The reference model implements each step below exactly, and the RTL matches
it bit for bit.

4.1 Intake
----------

Each symbol arrives as 64 unsigned 8-bit channel LLRs, where element ``e`` is
the LLR of symbol value ``e``. The intake keeps the 16 elements with the
smallest LLR, ordered by LLR and, for equal LLRs, by element index. It
subtracts the smallest LLR from all 16 and saturates the result at 31.

4.2 Variable-node update
------------------------

For variable ``v`` at check ``c`` of layer ``r``, the variable-to-check list
combines the intrinsic list ``I`` with the message ``C`` on the variable's
other edge (layer 1 - r). On the first iteration in layer 0 that message does
not exist yet, and every symbol counts 0 in it.

1. For each intrinsic pair ``p`` (0 to 15), the sum is ``I[p].llr`` plus the
   lookup of ``I[p].symbol`` in ``C``. Sums range from 0 to 62.
2. The ``NM`` smallest sums are kept, ordered by sum and, for equal sums, by
   ``p``.
3. The first kept sum is subtracted from all of them, and the results are
   saturated at 31. Pairs at 31 become invalid.
4. Each valid symbol is multiplied by ``H[r][i][j]``, which gives the
   check-node input ``U[j]``.

4.3 Elementary check node
-------------------------

An elementary check node combines two normalised lists ``A`` and ``B`` of
``NM`` pairs. A candidate ``(x, y)`` has LLR ``A[x].llr + B[y].llr``,
saturated at 31, and symbol ``A[x].symbol XOR B[y].symbol``. Four streams walk
the first two rows and columns of the candidate matrix, each candidate once.

======  ==========================  ==============
Stream  Candidates in order         First
======  ==========================  ==============
0       (0, y) for y = 0, 1, ...    (0, 0)
1       (x, 0) for x = 1, 2, ...    (1, 0)
2       (1, y) for y = 1, 2, ...    (1, 1)
3       (x, 1) for x = 2, 3, ...    (2, 1)
======  ==========================  ==============

Each stream is sorted because ``A`` and ``B`` are. The node runs exactly
``NM`` + 2 steps. In each step it takes the smallest head among the streams
that are not spent (a stream is spent once its index passes ``NM`` - 1), the
lowest stream number winning a tie, and advances that stream. The candidate
is appended to the output unless it is invalid, its symbol is already in the
output, or the output already holds ``NM`` pairs. After the last step the
output is padded with invalid pairs. Its first pair is always (A[0].symbol XOR
B[0].symbol, 0), so it is normalised.

4.4 Check-node unit
-------------------

The check-node unit is a forward-backward network of six elementary check
nodes for row weight 4. The first argument is ``A``, since ties depend on the
order.

.. code-block:: text

   F = ECN(U0, U1)       B = ECN(U2, U3)
   O0 = ECN(U1, B)       O1 = ECN(U0, B)
   O2 = ECN(F, U3)       O3 = ECN(F, U2)

The message written back on the edge of column block ``j`` is ``O[j]`` with
each valid symbol multiplied by the inverse of ``H[r][i][j]``.

4.5 Decision
------------

The decision for variable ``v[j]`` is taken from ``U[j]`` and ``O[j]``, both in
the check's multiplied domain. For each valid pair ``p`` of ``U[j]`` the value
is ``U[j][p].llr`` plus the lookup of ``U[j][p].symbol`` in ``O[j]``. The
smallest value wins, the lowest ``p`` on a tie, and the hard decision is the
winning symbol multiplied by the inverse of ``H[r][i][j]``. Each variable is
decided twice in an iteration, and the later decision stands.

4.6 Syndrome and stop
---------------------

At the end of every iteration all 44 parity equations are evaluated on the 88
hard decisions. If every equation holds, decoding stops with the pass flag
set. Otherwise, if the iteration count has reached the cap, decoding stops
with the pass flag clear. The cap is taken from the ring's ``ITER_CAP`` field
when the codeword starts decoding. A value of 0 counts as 1 and a value above
20 counts as 20. The iteration count reported is the number of iterations
run, 1 to 20.

4.7 Result
----------

The result is the 44 information symbols, which are the hard decisions of
variables 0 to 43. Word ``w`` (0 to 4) holds symbol ``10 w + k`` at bits
``6 k + 5`` to ``6 k`` for ``k`` = 0 to 9 where ``10 w + k`` is below 44. All
other bits are 0.

5 Memories
==========

All SRAMs are IHP macros with their pins on the bottom edge, faced toward the
logic. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are held
inactive. Every SRAM output is registered next to its pins, because the read
access is 5.2 ns at the slow corner.

=====================  ===================================  =====  =================
Use                    Macro                                Count  Words used
=====================  ===================================  =====  =================
Reorder buffer         ``RM_IHPSG13_1P_64x64_c2_bm_bist``   1      60 of 64
Intrinsic store        ``RM_IHPSG13_1P_256x64_c2_bm_bist``  8      242 of 256
Message store          ``RM_IHPSG13_2P_512x32_c2_bm_bist``  8      484 of 512
=====================  ===================================  =====  =================

5.1 Intrinsic store
-------------------

A codeword's 88 intrinsic lists form a 15,488-bit stream with variable ``v`` at
bits ``176 v + 175`` to ``176 v``. Word ``w`` (0 to 241) of the stream is bits
``64 w + 63`` to ``64 w`` and is stored at address ``w`` of one buffer. Each
engine has two buffers, one SRAM each.

Variable ``v`` starts ``16 (11 v mod 4)`` bits into word ``11 v / 4``
(rounded down), so it spans three words when ``v mod 4`` is 0 or 3 and four
when it is 1 or 2. Consecutive checks of a layer take consecutive variables
of each column block, except where a block's position wraps from 21 to 0. A
variable that does not start on a word boundary shares its first word with
the variable before it. Each block's assembly keeps the last four words read
for it, so such a shared word is not read again. A check therefore reads at
most 14 words and on average 11.2 (494 in an iteration), against 16 and 14
without the reuse. The word count of each check is fixed by its layer and
index.

==============================  ==============================================
Check                           Words read
==============================  ==============================================
First check of each layer       All three or four words of each variable
Later checks                    A variable's words less one where it follows
                                the block's previous variable and does not
                                start on a word boundary
==============================  ==============================================

The reads of a check run in block order within a window of 14 cycles, from
phase 12 of the slot before its fetch slot to phase 11 of that slot, and
end in the window's last cycle (section 6.2). A word leaves the SRAM's
output register two cycles after its read. The lists of blocks 0 to 2 are
captured when their last words arrive, and block 3's last word arrives in
phase 13, so its list is taken from the assembly when the variable-node
update takes all four at the slot edge. The first check of a codeword has
no slot before it, so decoding starts with a lead-in of the two cycles in
which no stage is valid.

5.2 Message store
-----------------

SRAM A holds the messages of column blocks 0 and 1 (variables 0 to 43), and
SRAM B those of blocks 2 and 3 (variables 44 to 87). Variable ``v`` has local
index ``u = v mod 44`` and owns words ``11 u`` to ``11 u + 10``. The layer 0
message lies in words ``11 u`` to ``11 u + 4`` and the layer 1 message in
words ``11 u + 5`` to ``11 u + 9``, pair ``p`` at bits ``11 p + 10`` to
``11 p`` of the five words read as one 160-bit value, bit ``b`` in word ``b /
32``. Bits 132 to 159 are written as 0 and never read, and word ``11 u + 10``
is not used. No word holds parts of two messages, so every write is a whole
word. Port A reads and port B writes. Because every word belongs to one
message, and the hazard rule keeps a message's reader and writer 8 slots
apart, the two ports never address the same word in one cycle. The RTL
asserts this.

Per check, each SRAM reads two messages (10 words, phases 2 to 11) and writes
two (10 words, phases 1 to 10) within the 14-cycle slot.

5.3 Reorder buffer
------------------

The reorder buffer SRAM holds 12 slots of 5 words. Slot ``t`` (the tag) holds
result word ``w`` at address ``5 t + w``. Each slot's iteration count, pass
flag and full flag are registers.

6 Engine
========

6.1 Pipeline
------------

An engine decodes one codeword at a time from one intrinsic buffer while the
other is loaded. Checks run in the order of section 2.3 at one slot of
``NM`` + 2 cycles each. The units are below.

=====================  ===============  ==========================================================
Unit                   Module           Function
=====================  ===============  ==========================================================
Intrinsic store        ``istore``       Two 256x64 SRAMs, written from ``in_data``, read by the decoder
Message store          ``mstore``       Two 512x32 two-port SRAMs, read on port A, written on port B
Variable-node update   ``vnu``          Section 4.2, with the GF(64) multiply by ``H``
Check-node unit        ``cnu``          Six elementary check nodes, sections 4.3 and 4.4
Decision               ``decision``     Section 4.5, with the divide by ``H``
Syndrome test          ``syndrome``     88 hard decisions, 44 parity equations, section 4.6
Control                ``engine_ctrl``  Check order, iteration count, buffers, credits, result burst
=====================  ===============  ==========================================================

6.2 Slot schedule
-----------------

A check passes through five stages, one slot each, so five checks are in
flight. The phase of a slot counts its cycles from 0 to 13, and the units
take their inputs at the slot edge, the end of phase 13. The table gives
what each stage does in which phases.

=====  ===================================  =================================================
Stage  Unit                                 Phases
=====  ===================================  =================================================
0      Intrinsic reads                      12 and 13 of the slot before, then 0 to 11, up to
                                            14 words in block order, the last in 11 (section
                                            5.1)
0      Message reads                        2 to 11, five words of each of two messages per
                                            SRAM, the first held in phase 8
1      Variable-node update                 Sums and lookups of pairs ``2 k`` and ``2 k + 1``
                                            in phase ``k`` (0 to 7), insertion one phase later
2      Forward and backward ECNs            0 to 13, the ``NM`` + 2 steps
3      Output ECNs                          0 to 13
4      Decision                             0 to 11, one pair of ``U[j]`` a phase
4      Message writes                       1 to 10, five words of each of two messages per
                                            SRAM
4      Syndrome write                       12
=====  ===================================  =================================================

The variable-node update inserts two sums a cycle into its sorted list of
``NM`` entries, the one of the lower pair first on equal sums, so that the
result equals the model's stable sort of all 16 sums. Every check writes its
messages in the fourth slot after its read slot, within the 7 slots that the
hazard rule of section 2.3 allows, and the RTL asserts that no check reads a
message that a check in flight will write.

Decoding of a codeword starts with the two-cycle lead-in, runs
``44 I`` slots for ``I`` iterations and ends when the last check of the
last iteration leaves stage 4, four slots later. The stop test is made in
phase 0 of the next slot, and the checks of the next iteration already in
flight are dropped. The control unit then takes one cycle to finish and one
to start the next codeword, so a codeword of ``I`` iterations holds its
engine for ``616 I + 61`` cycles. At 8 iterations that is 4,989 cycles, one
codeword every 1,247.25 cycles over four engines. A run of 240 codewords of
exactly 8 iterations, with ``llr_valid`` always high and the decoded port
never stalled, releases one every 1,247.25 cycles on average from its 16th
release to its last (bench ``make sustained`` on the RTL of ``NM`` = 12).

The workload run of the testbench sends 24 codewords of 8.167 iterations on
average. Its 1,100 cycles per codeword, from the release of its fifth
codeword to that of its last, describe the start of a short run. Four
engines sustain no better than (616 x 8.167 + 61) / 4 = 1,273 cycles at that
mean. The run also gives 617 cycles per iteration, from the latencies of a
one-iteration codeword and its first workload codeword (bench run of the
top's sign-off configuration on the RTL of ``NM`` = 12). That figure is
counted at the decoded port, so the reorder buffer's waits enter it, and it
exceeds the schedule's 616.

6.3 Codeword sequence
---------------------

1. The dispatcher streams 242 words into the free buffer, the last with
   ``in_last``. A stream that ends with ``in_abort`` is dropped, and the
   engine returns that buffer's credit.
2. Full buffers are decoded in the order they were loaded. ``cfg_iter_cap`` and
   the tag are taken when decoding starts.
3. The stop test ends decoding. No intrinsic or message read and no write of
   the checks in flight is issued after its cycle, and those checks are
   dropped. The 44 decisions, the iteration count and the pass flag stay in
   the engine until the result buffer is free. In the first cycle after the
   stop test in which it is free, they move to it and the intrinsic buffer is
   released, and the buffer's credit is returned (section 9.1, rule 5). The
   next codeword starts decoding in the cycle after the release.
4. The engine requests the reorder buffer and sends its result burst when
   granted.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The clocks carry the same names in every SDC.

============  ===================  ========  ===================================
Clock         Source               Period    Modes
============  ===================  ========  ===================================
``clk_core``  ``u_pll/CLK_OUT``    8.333 ns  func
``clk_ref``   ``ref_clk``          40 ns     all, and clocks the core in bypass
``clk_ring``  ``ring_clk``         50 ns     func, bypass
``clk_scan``  ``scan_clk``         40 ns     shift
============  ===================  ========  ===================================

The PLL output has 0.6 ns of source latency. ``clk_ring`` is asynchronous to
the core. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every
clock. The engine's SDC creates ``clk_core`` (func), ``clk_ref`` (bypass) and
``clk_scan`` (shift) on its ``clk`` port.

7.2 Modes
---------

==========  ===========================================  =======================
Mode        Straps                                       Core clock
==========  ===========================================  =======================
func        ``pll_bypass`` = 0, ``test_mode`` = 0        ``u_pll/CLK_OUT``
bypass      ``pll_bypass`` = 1, ``test_mode`` = 0        ``ref_clk``
shift       ``test_mode`` = 1, ``scan_en`` = 1           ``scan_clk``
==========  ===========================================  =======================

``pll_bypass`` and ``test_mode`` are straps that change only while both
``core_rst_n`` and ``ring_rst_n`` are asserted. In test mode every clock,
the ring's included, is taken from ``scan_clk``, every reset from
``core_rst_n``, and the PLL is held in reset.

7.3 PLL
-------

The PLL divides its reference by ``REFDIV``, multiplies it by ``FBDIV`` in
the VCO and divides the VCO by ``POSTDIV``. The reset values 5, 96 and 4 give
120 MHz from 25 MHz through a 480 MHz VCO. The PLL is held in reset while
``ring_rst_n`` is asserted or its synchronized release is pending, while the
ring's ``PLL_RST`` bit is set, and while ``test_mode`` is 1. ``CLK_OUT`` is
low in reset. ``LOCK`` rises 64 reference cycles after reset is released and
falls at once when reset is asserted.

The divider fields change only while the PLL is held in reset, so they are
timed as quasi-static (section 7.2 of the interface document gives the ring
rules that ensure this).

7.4 Resets
----------

Each reset, its minimum low time and its effect are given below.

==============  ======================  ====================================================
Reset           Minimum low time        Effect
==============  ======================  ====================================================
``core_rst_n``  4 core clock cycles     Clears the intake, dispatcher, the lanes' valid,
                                        grant, credit and request stages, engines, reorder
                                        buffer, decoded port FIFO and both sides of the cap
                                        crossing. Keeps the ring registers, the frame error
                                        crossing and the PLL
``ring_rst_n``  4 ``ring_clk`` cycles   Restores the ring registers, both sides of the frame
                                        error crossing and the ring side of the ``LOCK`` and
                                        ``BUSY`` synchronizers, and holds the PLL in reset.
                                        Keeps the rest of the core state in bypass mode
==============  ======================  ====================================================

Both resets are asserted asynchronously and released through two-stage
synchronizers on the clock of their domain. In func mode the core reset is
also asserted at once by a PLL reset request and by ``LOCK`` low, and is
released only after ``LOCK`` has been synchronized into the core domain. A
ring reset alone therefore also resets the core in func mode, for the PLL
lock time and the synchronizer delay. In bypass the core ignores the PLL.
In func mode the core side of the frame error crossing is also held in reset
while ``LOCK`` is low (interface document, section 8).

A core reset drops any codeword in flight, including one that is half
received on the LLR port. ``llr_ready`` stays low until the core holds the
current iteration cap from the ring (interface document, section 8). A core
reset alone keeps the ring registers, the sticky frame error flag among them.

A ring reset restores the ring registers. The PLL reset is asserted at once,
and the divider registers return to their reset values two ``ring_clk``
cycles later, while the PLL is still held. The minimum length of four cycles
covers those two cycles and the release synchronizer.

8 Floorplan and clocking
========================

The outline is an L in a bounding box of 3,990 x 5,066 um (20,213,340 um2).
The demodulator owns the northeast quarter (1,995 x 2,533 um), which is a
placement and routing blockage in the flow and lies outside the hand-off LEF
and GDS, so the L covers 15,160,005 um2.

The engine outline is 1,900 x 1,592 um, sized for a fill of at most 52% at
``NM`` = 12. Placed and taken through its clock tree and global route on
release 1.1's outline of 1,900 x 1,715 um, the engine at 12 held 1,538,611
um2 of standard cells and SRAMs (run record of the trial synthesis at
``NM`` = 12, section 4), and an outline of 413 rows was derived from it. The
engine routed on that outline held 1,540,705 um2 and filled 52.08% of its
core, over the 52% of the partition check (run record of the first flow pass
of release 2.0). The width of 1,900 um is kept, since the two 784.48 um
intrinsic SRAMs of the north strip need 1,569 um side by side, so the core
keeps its width of 1,895.04 um. The second flow pass laid it on 415 rows
of 3.78 um (1,568.70 um, a core of 2,972,750 um2) and routed 1,550,346 um2
there, 52.15%. The third pass takes 418 rows (1,580.04 um, a core of
2,994,273 um2, 51.78% at the second pass's routed area). With one row below
the core and 8.18 um above it the outline is 1,592 um high.

The row count is the routed area of cells and SRAMs over 52% of one row's
3,724.89 um2 (0.52 x 1,895.04 x 3.78), rounded up, plus one row for growth.
The first pass gave 413.6 rows, so 415 rows kept about 5,100 um2 of cells
in hand. The second pass, placed at a density of 0.48 with the slew
margin, routed 1,550,346 um2 (52.15% of the 415 rows, run record of the
second flow pass of release 2.0), for which the rule gives 418 rows, the
outline of the third pass.

The die height follows from the west column: three engines, a west band of
230 um between ``u_engine2`` and ``u_engine1``, a plain channel of 30 um
between ``u_engine1`` and ``u_engine0``, and 15 um at the south and north
edges, 3 x 1,592 + 230 + 30 + 30 = 5,066 um. The width stays 3,990 um, two
columns of one engine each with the lane between them. The notch is the
northeast quarter of that box, so the hub between ``u_engine3`` and the
notch is 926 um high (987.5 um in release 1.1).

The regions of the top level are listed below.

==============  =====================================  ======================================
Region          Place (x, y in um)                     Contents
==============  =====================================  ======================================
``u_engine2``   15 to 1,915, 15 to 1,607               Orientation N
West band       0 to 1,915, 1,607 to 1,837             PLL with keep-out, ring, clock root, synchronizers
``u_engine1``   15 to 1,915, 1,837 to 3,429            Orientation N
``u_engine0``   15 to 1,915, 3,459 to 5,051            Orientation N
Lane            1,915 to 1,995 above 1,607,            Engine buses, pipeline registers
                1,915 to 2,065 below it
Lane foot       1,921 to 2,060, 8 to 615               Decoded port FIFO (fence), beside the decoded pins
Hub             1,995 to 3,975, 1,607 to 2,533         Intake under the LLR pins, dispatcher, reorder buffer
``u_engine3``   2,065 to 3,965, 15 to 1,607            Orientation FN
Notch           1,995 to 3,990, 2,533 to 5,066         Demodulator, outside the block
==============  =====================================  ======================================

The PLL stands at (15, 1,622) in the west band and the reorder buffer's SRAM
at (2,150, 1,627) in the hub, 15 and 20 um above the band's and the hub's
south edges as in release 1.1. The top's rows stop at least 1 um short of
every engine and of the notch, or the grid leaves the outer rail of the
last row without vias or without a rail at all: the third pass's hub rows
ran to 0.40 um below the notch, their top row got no VSS rail, and its
cells read a VSS drop of 3.05% against 1.5% (run record of the third flow
pass of release 2.0, section 3). The hub's rows therefore end at y = 2,532
um, one row lower, from the pass after it.

The decoded port FIFO (``u_dec_port``, about 1,100 cells and 33,000 um2 at
placement) is fenced into the foot of the lane, between the halos of
``u_engine2`` and ``u_engine3`` and below y = 615 um, about 40% of that
box's rows. In the second pass the placer had put it in the hub, 1.6 to
1.9 mm north of its pins, so ``dec_ready`` crossed about 1.8 mm to its logic
and ``dec_clk`` left its port buffer on a 1,586 um net (design review,
section 4.1, N8). The long wires are now the reorder buffer's word into the
FIFO and the FIFO's free count back to the reorder buffer's read issue,
each timed within one core cycle.
The pins stage packs the fence's cells into its rows at an even fill in the
order of its first placement and holds them through global placement, and
the floorplan check requires every register and clock gate of
``u_dec_port`` inside the box (the buffers that repair adds on the wires out
of it are counted, not judged). The first routed top of release 2.0 was laid
on the outline of 413 rows (1,900 x 1,572 um engines in a 3,990 x 5,006 um
box); the clock figures after this section's pin paragraph are those of
release 1.1 until release 2.0's layout has been signed off.

In its own frame an engine has two SRAM strips along its north edge (intrinsic
store) and two along its south edge (message store), pins facing the logic
band between them. Its pins, the clock among them, are on its east edge within
the logic band, inputs on Metal3 and outputs on Metal5, so the orientations
above put all four pin groups on the lane. The channel between ``u_engine0``
and ``u_engine1`` is a plain channel of 30 um. The LLR pins sit on the notch's
south-facing edge above the intake, from x = 2,040 um, 45 um east of the
notch's corner, so that ``llr_valid`` and ``llr_ready`` lie over the
dispatcher, which the placer keeps beside the lane. With the row from
x = 2,400 um the path from ``llr_valid`` through the intake's accept logic
to ``u_dispatch/llr_ready`` ran 833 um along the axes from pin to register
and read -1.16 ns at global route. From x = 2,040 um it runs 594 um and
read -0.11 ns (run record of the fourth flow pass of release 2.0, section
1). The decoded pins are on the south edge at
the foot of the lane, next to the decoded port FIFO. The ring, reference
clock, scan, reset, strap and PLL supply pins are on the west edge within
300 um of the PLL, counted from the pin to the PLL's outline (40 to 55 um on
the first routed top of release 2.0). The PLL's ``REF_CLK`` input is on its
east side, 241 um in a straight line and 337 um along the axes from the
``ref_clk`` pin on that top. The PLL's supply pins face west on TopMetal1
in its abstract, and ``VDDPLL`` and ``VSSPLL`` come in as 10 um TopMetal1
straps from pins on the same layer at the west edge, so the analog supply
meets the chip's at the block edge with no via stack and stays off the top's
TopMetal2 grid. The floorplan check tests the layer of every supply pin
against its plan: TopMetal1 for these two, TopMetal2 for ``VDD`` and
``VSS``.

The PLL output feeds the core clock multiplexers in the west band, which are
placed beside ``u_pll/CLK_OUT``. Insertion from ``u_pll/CLK_OUT`` to any
register or SRAM is at most 5.1 ns at the slow corner, counted from the pin
without the PLL's own 0.6 ns of source latency and with the late derate, and
the design aims at 4.8 ns to leave 0.3 ns. The clock reaches the groups of
sinks below by separate paths. The table gives the latency aimed at for each
group and the figures of the final top of the seventh flow pass (insertion
check on that pass's sign-off layouts, func mode, slow corner).

==========================  ==========================================  ==================  =======================
Sinks                       Path from the multiplexer                   Latency aimed at    Seventh pass
==========================  ==========================================  ==================  =======================
Top port registers          The top's tree, balanced over all of them   Within 0.5 ns of    2.53 to 2.79 ns
                                                                        the top's mean
Lane registers              The same tree, gates hung higher            Within 0.5 ns of    2.52 to 3.11 ns
                                                                        the top's mean
Engine clock pins           Own trunk along the west band and the lane  At most 2.0 ns      1.37 to 1.84 ns
Engine registers            Engine pin, then the engine's own tree      At most 4.8 ns      3.35 to 4.18 ns
==========================  ==========================================  ==================  =======================

The engine clock pins are not sinks of the top's tree. Balanced with the top's
registers, as in the fourth flow pass, they received the clock about 2.3 ns
after ``u_pll/CLK_OUT``, and the engines' registers up to 5.045 ns after it,
because an engine adds up to 2.5 ns of its own from its east-edge pin. A
trunk of ``sg13g2_buf_16`` buffers, one about every 900 um, runs from the
multiplexer along the west band to a junction in the lane and branches there
to each engine's pin. The worst insertion path of the seventh pass takes
0.483 ns in the multiplexers, 1.424 ns on the trunk and 2.401 ns inside
``u_engine0``, 4.308 ns in all.

An engine's registers therefore see the clock later than the lane registers
that talk to them. The skew allowed across an engine boundary is what the
engine's half-period budgets leave (integration notes, section 6.4), and the
top's sign-off through the engines' timing views times every such path with
the measured latencies. In the seventh pass the engine registers that exchange
data with a lane lag its registers by 0.86 ns (``u_engine1``) to 1.19 ns
(``u_engine0``) on the means, and hold at the engine inputs is repaired with
delay cells at the top.

A clock gate's registers see the clock later than the free registers by the
gate and its own subtree (0.74 to 0.81 ns on the top), because the tree builder
takes the gate's clock pin for a sink like any register. Each gate is moved up
its branch, or onto the engines' trunk where that passes closer, to the net
whose arrival plus a buffered run to the gate comes nearest to the free
registers' mean less that delay; a gate may move up to 0.5 ns past its
enable's setup slack, which the timing repair then makes up by sizing the
enable's path. The port registers are held within 0.5 ns of the mean (the
sign-off limit for a block with macros), and the forwarded clocks
``llr_clk`` and ``dec_clk`` and their port registers within 300 ps of it.
In the seventh pass every port register lies within 0.170 ns of the mean, the
decoded port's output gate included (its enable comes from ``dec_ready``
with its 4.5 ns budget and kept 0.17 ns of setup slack on the flow's
final extraction of the sixth pass). Each forwarded clock leaves the tree
through a ``sg13g2_buf_16`` beside its pin, sized in the last timing ECO
round: ``dec_clk`` reaches its pin 0.145 ns after the mean and 0.267 ns
after the mean of its own port registers, ``llr_clk`` 0.027 and 0.091 ns
after them, at the slow corner. In release 1.1, after its functional ECO,
``dec_clk``'s port buffer sits beside a tap one level higher on its tree and
the pin sees the edge 0.010 ns before the mean and 0.101 ns after that of
its own port registers (integration notes, section 6.2). In release 2.0 the
clock tree stage hangs each forwarded clock's port buffer on the tree net
and in the size (``sg13g2_buf_8`` or ``sg13g2_buf_16``) that bring its output
nearest the mean of its port registers, trying every net from its leaf up to
the root's first branch (``flow/ldpc_pool/forward_tap.tcl``). On the first
routed top of release 2.0 both stayed on their leaves, and the pins saw the
edge 0.030 ns (``llr_clk``) and 0.160 ns (``dec_clk``) after the means of
their port registers at the slow corner (forwarded clock check).

Dispatch from the dispatcher's output register to the farthest intrinsic store
(``u_engine0``, about 3 mm away) has three register stages, two in the lane
and the engine's input register, and the intrinsic SRAM writes the word one
edge after that register. Each lane's depth is derived from the hops of the
first routed top of release 2.0, whose lanes had release 1.1's depths of 2,
2, 2 and 1 stages (``scripts/lane_hops.py`` on that top, run record of the
first flow pass of release 2.0, section 4). The table gives the longest hop
of each lane from a driving register or engine pin to the receiving register
or pin, forward (dispatch) and backward (results and credits).

==============  ===============  ===============  ===============  =====================
Lane            Into the lane    Between stages   Out of the lane  Stages in the RTL
==============  ===============  ===============  ===============  =====================
``u_lane0``     2,568 / 2,780    1,220 / 1,132    1,464 / --       2
``u_lane1``     1,488 / 1,015    94 / 339         497 / --         1
``u_lane2``     883 / 1,621      178 / 342        1,727 / --       1
``u_lane3``     830 / 1,366      --               1,132 / --       1
==============  ===============  ===============  ===============  =====================

Figures are in um, forward / backward, each the longest of its hop over all
bits, so a row does not add up to one path. The backward hops out of a lane
pass logic in the reorder buffer and the dispatcher and were not traced by
the script. End to end, the same bit ran 2,573 to 2,994 um from the
dispatcher's register to ``u_engine0``'s pin, and 1,232 to 2,798 um from that
engine's pins to the lane's output registers. The lane wires took 0.41 to
0.64 ns/mm at the slow corner with their repeaters (2,780 um in 1.781 ns),
and every lane path met setup by at least 1.899 ns: 2.782 ns in
``u_lane0`` (``u_engine0/in_credit`` over the 2,780 um hop), 3.363 ns in
``u_lane1``, 1.899 ns in ``u_lane2`` and 3.954 ns in ``u_lane3``. The
binding lane path is backward, from a lane's tag register through seven
logic levels to the reorder buffer SRAM's address (``u_lane2``, 715 um). In
``u_lane1`` and ``u_lane2`` the placer put both stages within 94 to 342 um of
each other, so the second stage added nothing to the reach, and with one
stage placed at the engine's end the address path of ``u_lane2`` grows by up
to 1,430 um, which at 0.64 ns/mm leaves about 1.0 ns. Those two lanes
therefore have one stage. ``u_lane0`` keeps two, because with one its stage
can stand up to 2.8 mm from the hub, and that much more wire on the address
path would leave about 0.1 ns. No lane needs a third stage. On the second
routed top, on the box of 5,030 um and with these depths, the longest single
hops were 2,576 um into ``u_lane0`` and 1,601 um from ``u_lane2`` to
``u_engine2`` (run record of the second flow pass of release 2.0). The lane
latency bench (``make latency``) counts core clock edges on
the RTL, as the table gives, and fails on a copy with three stages in
``u_lane0`` (``make latency-fault``).

==============  ====================  ====================  ====================
Engine          Dispatch to input     Dispatch to           Result to reorder
                register              intrinsic SRAM        buffer SRAM
==============  ====================  ====================  ====================
``u_engine0``   3                     4                     3
``u_engine1``   2                     3                     2
``u_engine2``   2                     3                     2
``u_engine3``   2                     3                     2
==============  ====================  ====================  ====================

9 Dispatch protocol
===================

9.1 Rules
---------

The dispatcher, the engines and the reorder buffer share intrinsic buffers
through credits and reorder slots through tags. The rules below complete the
interface document, sections 4 to 6, and were model-checked in Murphi before
the RTL was written.

1. The engine and the tag are chosen when the first beat of a codeword is
   accepted, and the credit is spent in that cycle. Every stream then ends
   with exactly one word that carries ``in_last`` or ``in_abort``.
2. A codeword that ends on its first beat is a frame error whose stream is a
   single ``in_abort`` word. The engine accepts ``in_abort`` on a free write
   buffer and returns the credit as for any aborted stream.
3. A frame error returns its tag in the cycle that it is found, and the next
   codeword takes the same tag.
4. The next value of ``llr_ready`` is computed from the credit and tag counts
   after the updates of the current cycle. These include the credit and tag
   taken by a beat accepted in that cycle, a tag returned by a frame error,
   a tag freed by the reorder buffer and a credit pulse that arrives.
5. An engine counts its buffer releases and pulses ``in_credit`` at most once
   a cycle. A release in a cycle in which another is pulsed is pulsed in a
   following cycle, within the 8 cycles that the interface document allows.
   At most two releases are ever due.
6. A decoded result moves only into a free result buffer. The intrinsic
   buffer is released in the cycle that the result moves, which is the cycle
   after the stop test or later.
7. The reorder buffer grants at most one engine from the grant until the
   last word of that burst has been written. ``out_req`` runs through the
   same lane stages as the burst, so a request that has fallen is never seen
   high after the burst.
8. A release read waits in a cycle with a burst write. It is issued only
   while the FIFO count plus the reads in flight is below the FIFO depth. A
   slot is freed when the read of its last word is issued.

Tags are allocated and released in one rotation, so the tags in use always
form one window from the next slot to be released up to the next tag to be
allocated. This is what keeps codewords in arrival order.

9.2 Models
----------

Both models are in ``model/murphi`` and are run by ``make model`` with Rumur.
They have two engines of two buffers each and three tags, which is the
smallest size at which codewords wait for tags and engines request at once.
The message model takes every order of the messages between the units. The
pipeline model advances every unit by one core clock cycle per step, with
``llr_valid``, ``llr_last``, ``dec_ready`` and the end of decoding in each
engine chosen freely in every cycle.

Both models check the properties below.

============  ===============================================================
Property      Check
============  ===============================================================
Ownership     No stream into a buffer in use, no tag allocated while its slot
              is in use, no slot written twice, credits conserved per engine
Data          Each burst carries the tag and codeword of the buffer it was
              decoded from, and each slot releases that codeword
Order         Tags in use form one window, and decoded words leave in tag and
              word order (pipeline model)
Deadlock      A decoded codeword can be delivered from every reachable state
============  ===============================================================

The pipeline model is smaller than the design in the ways listed below,
so that it finishes in less than five minutes. ``make model`` also runs two
copies of it with equal lanes to both engines, of one stage and of two, the
depth of ``u_engine0`` to ``u_engine2``; the copy
with two stages takes about 8 minutes and has a limit of 15.

=====================================  ====================  ============
Figure                                 Design                Model
=====================================  ====================  ============
Engines, buffers per engine, tags      4, 2, 12              2, 2, 3
Beats per codeword                     352                   2
Words per result burst                 5                     2
Decoded port FIFO                      6 words               3 words
Lane stages to ``u_engine0``           2                     2
Lane stages to the nearest engine      1                     1
Release reads in flight                up to 4               2
Burst start after ``out_grant``        1 to 3 cycles         1 cycle
=====================================  ====================  ============

Neither model covers a core reset, the iteration cap crossing, the intake
latency (the first word is sent with the first beat) or data values. A
generation bit per tag stands for the codeword.

9.3 Counterexamples
-------------------

The pipeline model fails in the two ways below when rule 4 or rule 5 is left
out. Each failing case is a testbench case.

====  =============================================  ==============================================
No.   Failing case                                   Test
====  =============================================  ==============================================
C1    A codeword whose first beat carries            ``test=frame_errors``: hold every buffer but
      ``llr_last`` takes the last free buffer.       one, send a codeword with ``llr_last`` on its
      ``llr_ready`` was computed before that spend,  first beat and keep ``llr_valid`` high. Check
      so the next beat is accepted with no buffer.   that ``llr_ready`` is low in the next cycle
                                                     and that no beat is taken until the credit
                                                     returns
C2    An aborted stream reaches an engine in the     ``test=frame_errors``: end a stream with
      cycle in which its other buffer stops          ``in_abort`` in every cycle of a window around
      decoding. Two buffers are released and one     the end of decoding in the same engine. Check
      pulse is lost, so the engine is left with one  that both credits return and that the engine
      usable buffer.                                 takes two codewords again
====  =============================================  ==============================================

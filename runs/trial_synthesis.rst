.. ==============================================================================
.. trial_synthesis.rst : first cell counts and the choice of NM
.. ==============================================================================

=================================================
Run record: trial synthesis and truncation length
=================================================

1 Runs
======

Both levels were synthesized at full size with ``NM`` = 16 by the ORFS
synthesis of the flow (``make engine-synth``, ``make pool-synth``:
hierarchical, ``ABC_AREA``, scan-enabled clock gates, slow corner), and the
sign-off command's size check read the netlists (``signoff run ... --only
size``). The engines, the PLL and the SRAMs are black boxes at the top.

The table gives the counts.

================================  ===========  ===========  ============  =========
Netlist                           Cells        Logic cells  Flip-flops    Planned
================================  ===========  ===========  ============  =========
Engine, first RTL                 63,241       58,464       10,034        17,000
Engine, after the area changes    49,554       46,384       9,771         17,000
Top, own logic                    29,949       not read     about 5,100   15,000
================================  ===========  ===========  ============  =========

"Logic cells" is the size check's figure, buffers and ties aside. Its bar is
1.5 times the limits' ``cells``, which is 51,000 for the engine and 45,000 for
the top.

2 Findings
==========

The engine is about three times the plan. Storage dominates: the five-stage
check pipeline holds about 44 lists of 176 bits in flight (fetched intrinsic
and message lists, the variable-node sort lists, three copies of the
check-node inputs, the forward and backward lists and the outputs), and each
bit has its load or hold logic. The first netlist filled 105% of the planned
1,600 x 1,100 um engine and the placer stopped.

.. code-block:: text

   [ERROR GPL-0301] Utilization 104.891 % exceeds 100%.

The area changes (one GF(64) multiplier per variable-node list instead of one
per output pair, the divide by H folded into the output check nodes, the layer
1 parity test taken at each check's write, one message capture register less
and rotating decision registers) took 12,080 cells off without a change at the
ports. The bench figures stayed at 1,506 cycles per codeword and 793 cycles
per iteration.

At the top the intake sorter is about 17,000 of the cells: a bitonic sort of
each beat's 16 LLRs and two merges, split over 11 stages to meet 8.333 ns.

3 Choice of NM
==============

``NM`` stays at 16. A check reads up to 16 intrinsic words from a single-port
SRAM within its slot of ``NM`` + 2 cycles, so 14 is the smallest value that the
present fetch allows, and the engine's control schedule is written for 16.
``NM`` = 12 or 13 would need a fetch that spans two slots. The frame error
study of the model was run at 16 only.

4 Not checked
=============

No count was taken at ``NM`` = 14, and the top's logic-cell figure was not
read from the size check, because that check needs the engine's timing views.

.. ==============================================================================
.. trial_synthesis_nm12.rst : cell counts at NM = 12 and the engine outline
.. ==============================================================================

====================================================
Run record: trial synthesis at NM = 12 and outline
====================================================

1 Runs
======

The engine RTL at ``NM`` = 12 was synthesized by the flow's synthesis
(``make engine-synth``: hierarchical, ``ABC_AREA``, scan-enabled clock gates,
slow corner), and the sign-off command's size check read the netlist
(``signoff run signoff/ldpc_engine.toml --only size``). The netlist was then
taken through floorplan, global and detailed placement, clock tree and
global route on release 1.1's outline of 1,900 x 1,715 um (``make
engine-grt``, flow of release 1.1, 4 min 41 s), to measure the area from
which the new outline is sized. The top's RTL changed only in ``u_lane0``'s depth, which
ECO 1 had already made, so the top was not synthesized again for this record
(release 1.1's figure stands).

The size check read:

.. code-block:: text

   PASS  size         2 of 2 items passed, 6 s
           pass cells: 41841 cells (at most 51000), buffers and ties aside; 34000 planned
   figures: synth_cells=44771 logic_cells=41841 registers=8327

2 Result
========

The table gives the engine's counts at 12 against those of release 1.1 at 16
(engine sign-off run of the fifth pass).

================================  ===========  ===========  ===========
Netlist                           Cells        Logic cells  Flip-flops
================================  ===========  ===========  ===========
Engine, ``NM`` = 16 (release 1.1)  49,344       46,210       9,771
Engine, ``NM`` = 12, first RTL     49,576       not read     not read
Engine, ``NM`` = 12                44,771       41,841       8,327
================================  ===========  ===========  ===========

The table gives the cells of each unit, buffers and ties included, SRAM
macros left out, counted from the hierarchical netlist.

=====================================  =======  ==============  =======
Engine unit                            NM = 12  NM = 12, first  NM = 16
=====================================  =======  ==============  =======
Check-node unit (``cnu``, six ECNs)    14,629   14,578          19,660
Variable-node update (four ``vnu``)    15,086   15,325          12,399
Decision (four ``decision``)           4,590    4,701           6,373
Message store (``mstore``)             1,781    1,781           3,527
Syndrome test (``syndrome``)           3,135    3,135           2,869
Control (``engine_ctrl``)              2,370    2,278           2,124
Intrinsic store (``istore``)           2,726    7,324           1,934
Port registers and reset               454      454             458
Total                                  44,771   49,576          49,344
=====================================  =======  ==============  =======

3 Findings
==========

The first RTL at 12 was no smaller than the engine at 16. The lists of the
check pipeline shrank by a quarter, which took about 5,000 cells off the
check-node unit and 1,700 each off the decision units and the message store,
but the variable-node update grew by 2,900 cells, because it sums and inserts
two candidates a cycle, and the intrinsic store grew by 5,400. That first
store kept the last four words of each column block in a register of its own
(1,024 bits) and aligned each block's list with a mux of its own. The
store now keeps one window of the last three words for all blocks, captures
the lists of blocks 0 to 2 as their last words arrive, takes block 3's from
the window at the slot edge, and keeps only the 48 bits of each block's last
word that can start its next variable. That took it from 7,324 cells to
2,726 and the engine to 44,771 cells, 9.3% below the engine at 16.

The variable-node update at two candidates a cycle is the price of keeping
all 16 intrinsic candidates in a 14-cycle slot. Taking only the first 12
would have spared it, but the model's frame error rate rises from 0.0145 to
0.048 at 5.0 dB (run record of the model's frame error rate).

4 Outline
=========

On release 1.1's outline the engine's cells and SRAMs took the areas below
(design area from each stage's log, the SRAMs' 487,661 um2 included). The
floorplan check failed at global placement, as expected for an outline sized
for 16:

.. code-block:: text

   check_floorplan.py: utilization 43.8% (plan 52%, 45 to 60%)
   check_floorplan.py: FAIL utilization 43.8% is below 45%

===========================  ==============  ==============================
Stage                        Design area     Release 1.1 (fifth pass)
===========================  ==============  ==============================
Detailed placement           1,420,265 um2   1,545,868 um2
Clock tree, after repair     1,536,521 um2   1,672,138 um2
Global route, after repair   1,538,611 um2   1,674,310 um2
Final                        not run         1,674,337 um2
===========================  ==============  ==============================

In release 1.1 the detailed route and the final stage added 27 um2 to the
global route's area, so the routed engine at 12 is taken as about 1,538,640
um2. A fill of 52% then needs a core of 2,959,000 um2. The core
keeps its width of 1,895.04 um, which the two intrinsic SRAMs of the north
strip need (2 x 784.48 um side by side), and takes 413 rows of 3.78 um
(1,561.14 um, a core of 2,958,418 um2, 52.0% by that estimate). With one row
below the core and 7.08 um above it the engine outline is 1,900 x 1,572 um,
and the die 3,990 x 5,006 um (specification, section 8).

5 Not run
=========

Detailed routing of the engine on the old outline was not needed for the
sizing and was not run. The global route there read +0.02 ns of setup slack
and +0.08 ns of hold slack after its repair, the worst path from a decision
unit's check index through the coefficient table to the clock gate of its
best sum. The coefficient is since registered once a slot. The top was not synthesized
or placed on the new die in this record.

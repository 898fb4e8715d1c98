.. ==============================================================================
.. flow_engine_outline.rst : engine placement on its set outline
.. ==============================================================================

============================================================
LDPC decoder pool ``ldpc_pool``: engine outline at placement
============================================================

1 Run
=====

The reduced engine RTL (49,554 cells after synthesis, 46,384 of them logic,
1.35 mm2 with the four SRAMs) was taken through ``make engine-place`` on the
outline of 1,900 x 1,600 um with 8 threads. The intrinsic store strip lies
along the north edge and the message store strip along the south edge, both
facing the logic band, and every pin is on the east edge between y = 237 um
and y = 1,462 um.

The core starts at (4.80, 7.56) um and ends on the last whole site and row
inside a 5 um margin, at (1,895.04, 1,591.38) um. That gives 3,938 sites by
419 rows and 2,993,800 um2. The cells and SRAMs of the netlist fill 45.1% of
it at the floorplan and 50.0% at placement, so the planned bounds of the
floorplan check are 45% to 60% around a plan of 52%.

The table compares the earlier runs with this one. Slack is at the slow
corner with ideal clocks, 5% OCV and 0.25 ns of setup uncertainty. "Flow" is
the SDC read without ``SIGNOFF_MODE``, with the scan controls free, and
"func" is the sign-off mode.

=========================  ==============  ==============  ==============
Figure                     Planned         Trial           Set outline
=========================  ==============  ==============  ==============
Outline (um)               1,600 x 1,100   2,000 x 1,700   1,900 x 1,600
Cells after synthesis      63,245          63,245          49,554
Placed standard cells      not placed      66,547          52,613
Tie cells                  not placed      not counted     1,326
Scan flops                 10,033          10,033          9,770
Clock gates on scan_en     not counted     not counted     129
Utilization, SRAMs in      105%            49%             50.0%
Setup WNS at gpl, flow     not placed      not counted     +0.39 ns
Setup WNS, flow            not placed      +0.07 ns        +0.30 ns
Setup WNS, func            not placed      not run         +0.30 ns
Setup TNS, flow and func   not placed      0.00 ns         0.00 ns
Floorplan check            FAIL            not run         PASS
Synthesis                  not counted     not counted     1.1 min
Floorplan to placement     stopped         3.3 min         5.6 min
=========================  ==============  ==============  ==============

The placed engine is shown below, standard cells in grey.

.. image:: ldpc_engine_placed.png
   :width: 500

2 Worst paths
=============

Both modes give the same worst path, because the scan controls carry no
timed path in either. It runs through the comparison chain of one decision
unit, 41 cells from the index register to ``best_found``.

.. code-block:: text

   Startpoint: g_edge[3].u_decision/index[1]$_DFFE_PP_
   Endpoint: g_edge[3].u_decision/best_found$_SDFFCE_PP1P_
     3.253 v g_edge[3].u_decision/_1404_/Y (sg13g2_nand3_1)
     7.455 ^ g_edge[3].u_decision/best_found$_SDFFCE_PP1P_/D (sg13g2_sdfrbpq_1)
    -0.329   library setup time
     0.299   slack (MET)

The next endpoints are the clock gate of the same unit (+0.52 ns), the same
register of ``g_edge[1]`` (+0.59 ns) and the check node output registers
(+0.76 ns). The intrinsic store address, which limited the trial outline,
now has more than +0.8 ns. About 0.33 ns of the worst path is the setup time
of the scan flop, and a single ``sg13g2_nand3_1`` driving 0.062 pF adds
0.76 ns.

3 Not checked
=============

Hold was not repaired at placement. The fast corner shows the SRAM data
inputs short by up to 0.70 ns (``u_istore/g_buffer[1].u_sram/u_macro/A_DIN[33]``),
which the hold repair after the clock tree must mend. The clock tree,
routing and the engine's port budgets against the lane were not run.

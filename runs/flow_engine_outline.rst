.. ==============================================================================
.. flow_engine_outline.rst : engine placement on the planned outline
.. ==============================================================================

==========================================================
LDPC decoder pool ``ldpc_pool``: engine outline at placement
==========================================================

1 Runs
======

The engine RTL was taken through ``make engine-place`` (synthesis, floorplan,
SRAM strips, scan, grid, pins, global and detailed placement) on the planned
outline of 1,600 x 1,100 um, with 8 threads. The RTL changed between two runs
of the same day, so two netlists were placed. The second netlist was also
placed on a trial outline of 2,000 x 1,700 um, which is the outline that the
specification's rule of 52% gives for its area. The trial used the same
scripts with ``DIE_AREA`` and ``CORE_AREA`` set on the command line, and its
settings were not committed.

The table gives the figures at placement. Slack is at the slow corner with
ideal clocks, 5% OCV and 0.25 ns of setup uncertainty. "Flow" is the SDC read
without ``SIGNOFF_MODE``, with the scan controls free, and "func" is the
sign-off mode. The last column is the trial outline again after the fixes of
section 3.

=========================  ==============  ==============  ==============  ==============
Figure                     Netlist 1       Netlist 2       Netlist 2       After fixes
=========================  ==============  ==============  ==============  ==============
Outline (um)               1,600 x 1,100   1,600 x 1,100   2,000 x 1,700   2,000 x 1,700
Cells after synthesis      50,362          63,245          63,245          63,245
Placed standard cells      not counted     not placed      75,416          66,547
Scan flops                 10,013          10,033          10,033          10,033
Cell area at placement     1,108,213 um2   1,252,454 um2   1,252,440 um2   not counted
Utilization, SRAMs in      92%             105%            51%             49%
Setup WNS, flow            -0.03 ns        not placed      -0.15 ns        +0.07 ns
Setup TNS, flow            -0.05 ns        not placed      -6.31 ns        0.00 ns
Setup WNS, func            not run         not placed      +0.24 ns        not run
Floorplan to placement     4.9 min         stopped         4.9 min         3.3 min
=========================  ==============  ==============  ==============  ==============

The pictures show the first netlist on the planned outline and the second
on the trial outline after the fixes.

.. image:: ldpc_engine_placed.png
   :width: 400

.. image:: ldpc_engine_trial.png
   :width: 400

2 Cause
=======

The engine's RTL is about 3.7 times the specification's estimate of 17,000
cells, and twice the 34,000 cells of its limits. On the planned outline the
first netlist filled 92% of the core, and the second did not fit at all.

.. code-block:: text

   [INFO GPL-0019] Utilization:                   104.891 %
   [INFO GPL-0020] Standard cells area:        1252454.148 um^2
   [ERROR GPL-0301] Utilization 104.891 % exceeds 100%.

The largest modules of the second netlist are the four variable-node units
(about 73,000 um2 each), the six elementary check nodes (36,000 um2 each),
the syndrome test (87,000 um2), the message store logic (82,000 um2) and the
four decision units (45,000 um2 each).

At 51% on the trial outline the design meets setup in the func mode. Its
worst paths end at the intrinsic store address and at the variable-node
intrinsic registers.

.. code-block:: text

   u_istore/g_buffer[0].u_sram/u_macro/A_ADDR[7]    8.58    8.34    0.24 (MET)
   g_edge[3].u_vnu/intrinsic[5]$_DFFE_PP_/D         7.74    7.46    0.28 (MET)

In the flow mode the worst paths were those of ``scan_en`` into the SCE pins
of 10,000 registers, because the SDC gave that input half of the period.

.. code-block:: text

   u_ctrl/result_symbols[62]$_DFFE_PP_/SCE          7.71    7.86   -0.15 (VIOLATED)

An earlier netlist of the same RTL had its worst path from the
variable-node intrinsic register through the message lookup into the sum
register (``g_edge[3].u_vnu/new_sum[5]``, 28 cells, -0.97 ns). That path no
longer limits the later netlists.

3 Fix
=====

``scan_en`` is constant in every timed mode, so in the flow it now arrives at
the clock's mean arrival and its buffer tree gets the whole period. Each tie
cell now serves eight loads (the top level's record gives the cause), which
took 8,869 cells out of the engine. After both, the worst paths end at the
intrinsic store address (``u_istore/g_buffer[0].u_sram/u_macro/A_ADDR[7]``,
+0.07 ns).

The outline is the specification's, and it stays at 1,600 x 1,100 um in the
flow settings. With the present RTL the engine needs the trial outline or a
smaller RTL, and both the floorplan check and global placement fail until one
of them lands.

4 Not checked
=============

Hold, clock tree, routing and the fast corner were not run. The func-mode
slack after the fixes was not measured.

.. ==============================================================================
.. flow_pool_first.rst : top placement on the scaled floorplan
.. ==============================================================================

==============================================
LDPC decoder pool ``ldpc_pool``: top placement
==============================================

1 Run
=====

The top RTL was taken through ``make pool-place`` with 8 threads, on a die
of 3,990 x 5,090 um scaled to the engine outline of 1,900 x 1,600 um. The
engines are macros with views that ``make engine-views`` wrote from the
placed engine of the engine outline record, one corner a session, with
ideal clocks. Engine internals are not timed at the top, so every figure
that crosses an engine pin is an estimate.

The macros and regions are placed as listed below (x, y in um).

==================  ================================  ==============
Item                Place                             Orientation
==================  ================================  ==============
``u_engine2``       15, 15                            N
``u_engine1``       15, 1,845                         N
``u_engine0``       15, 3,475                         N
``u_engine3``       2,065, 15                         FN (MY)
``u_pll``           15, 1,630, keep-out to x = 0      N
Reorder SRAM        2,000, 1,635                      MX
West band rows      4.80 to 1,915, 1,616 to 1,844
Lane rows           1,915 to 1,995 above y = 1,616,
                    1,915 to 2,065 below y = 1,615
Hub rows            1,995 to 3,975, 1,616 to 2,545
Notch               1,995 to 3,990, 2,545 to 5,090    blocked
==================  ================================  ==============

The LLR pins sit on the notch's south-facing edge from x = 2,400 um, the
decoded pins on the south edge between x = 1,920 and 2,060 um, and the west
pins between y = 1,807 and 1,844 um, about 40 um from the PLL.

The table compares the first placement on the old floorplan (3,390 x
3,590 um, engines of 1,600 x 1,100 um) with this run. Slack is at the slow
corner with ideal clocks, 5% OCV and 0.25 ns of setup uncertainty, from the
SDC read without ``SIGNOFF_MODE``. The func mode gives the same figures.

================================  ================  ================
Figure                            Old floorplan     Scaled floorplan
================================  ================  ================
Cells after synthesis             29,949            29,949
Placed standard cells             31,669            32,804
Tie cells                         651               642
Scan registers, chain 8 and 9     5,009 and 79      5,009 and 79
Rows of the top                   not counted       1,663
Utilization of the top's rows     30.6%             20.7%
Setup WNS at global placement     +0.57 ns          -2.22 ns
Setup WNS at placement            +0.16 ns          0.00 ns
Setup TNS at placement            0.00 ns           0.00 ns
``dec_ready`` path, func          +0.17 ns          +0.44 ns
Floorplan check                   PASS              PASS
Floorplan to placement            not counted       5.5 min
================================  ================  ================

The placed top is shown below, standard cells in grey.

.. image:: ldpc_pool_placed.png
   :width: 500

2 Worst paths
=============

The worst paths now run inside the intake, from the pair register through
the half-cleaner and the first merge level of the bitonic sort into
``symbol_part_q[1]``. The path has about 45 cells and uses the whole period.

.. code-block:: text

   Startpoint: u_intake/pair_q[43]$_DFF_P_
   Endpoint: u_intake/symbol_part_q[1][61]$_DFF_P_
     3.960 ^ u_intake/rebuffer16290/X (sg13g2_buf_2)
    -0.330   library setup time
     0.001   slack (MET)

At global placement these paths read -2.22 ns, because the intake is spread
over a hub 1,980 um wide and the timing-driven placer estimates its long
nets before repair. Repair at placement brings them back to zero.

The first run on the scaled floorplan ended at -0.04 ns on the same
endpoints. Its worst path held a chain of eight ``rebuffer`` cells in series
(0.8 ns), which ``repair_timing`` had added and could not use. The
placement script now removes every ``rebuffer`` cell after the first repair
and repairs again. On the first run's database that took the slack from
-0.04 to 0.00 ns and the count of such cells from 22 to 6. In this run the
first repair left 6 and the second 8, one of them on the worst path. The engine
had none.

The decoded port path is the next interface path.

.. code-block:: text

   Startpoint: dec_ready (input port clocked by clk_core)
   Endpoint: u_dec_port/dec_data[29]$_DFFE_PP_
     5.100 v input external delay
     5.340 v dec_ready (in)                           0.148 pF
     5.615 v u_dec_port/wire11469/X (sg13g2_buf_8)
     6.006 v u_dec_port/_0721_/Y (sg13g2_nand2b_2)
     7.562 ^ u_dec_port/place14387/X (sg13g2_buf_1)   fourth buffer level
     7.846 v u_dec_port/dec_data[29]$_DFFE_PP_/D
    -0.400   library setup time
     0.437   slack (MET)

The FIFO is placed at y = 1,580 to 1,970 um, next to the reorder buffer and
about 1.6 mm up the lane from its pins, so ``dec_ready`` crosses 0.148 pF of
wire before its enable fans out through four levels of ``sg13g2_buf_1`` to
the output and store registers. The 4.5 ns budget is the interface
document's, so the SDC cannot give the path more. A placement region for
``u_dec_port`` at the foot of the lane was tried and dropped, because global
placement diverged on it.

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: u_dec_port
   [INFO GPL-0019] Utilization:                    -0.653 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Once the clock tree is built, the port delay counts from the mean clock
arrival, so the 0.6 ns of ideal latency drops out, but the skew of the
FIFO's registers and the 5% derate on their clock path remain. With
+0.44 ns at placement the path is not expected to hold after the tree.

3 Causes and fixes
==================

The lowest rail of the west band first ended 0.36 um below the edge of
``u_engine1``, and pdngen removed its Metal1 to Metal4 vias at every strap
(23 warnings, PDN-0195). The west band rows now end 1 um below the engine,
as they start 1 um above ``u_engine2``, and the warnings are gone.

The PLL views now give ``RESET`` and the divider inputs setup and hold
checks against ``REF_CLK``, so the quasi-static bounds in the SDC are
accepted and those pins are timed as crossings from the ring clock.

.. code-block:: text

   between  set_max_delay   ldpc_pool.sdc:217  max  clk_ring  clk_ref  u_pll/RESET
   u_pll/RESET (pll)                      49.75    1.52   48.23 (MET)

The earlier fixes of this level stand: the PLL keep-out ends on the edge of
``u_engine2``, the PLL supplies are their own TopMetal1 straps from the west
edge, and each tie cell serves eight loads.

4 Not checked
=============

Hold was not repaired at placement. The fast corner shows the reorder
buffer SRAM's data inputs short by up to 0.15 ns. pdngen leaves two Metal5
straps across the west band and the hub at y = 1,639 and 1,651 um without a
via to TopMetal2 (PDN-0110), which was not examined. The clock tree, routing
and the engines' internal paths were not run.

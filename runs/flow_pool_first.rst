.. ==============================================================================
.. flow_pool_first.rst : first placement of the top level
.. ==============================================================================

=====================================================
LDPC decoder pool ``ldpc_pool``: first top placement
=====================================================

1 Run
=====

The top RTL was taken through ``make pool-place`` with 8 threads. The engines
were macros with preliminary views written by ``flow/tcl/views.tcl`` from an
engine placed on the planned outline of 1,600 x 1,100 um, with ideal clocks.
That engine is the first netlist of the engine outline record, so the views
show the right outline and pins but an older RTL. Engine internals are not
timed at the top, and every figure below that crosses an engine pin is an
estimate.

The table gives the figures of the first run and of the run after the fixes
of section 3. Slack is at the slow corner with ideal clocks, 5% OCV and
0.25 ns of setup uncertainty, from the SDC read without ``SIGNOFF_MODE``.

==============================  ================  ================
Figure                          First run         After the fixes
==============================  ================  ================
Cells after synthesis           29,949            29,949
Placed standard cells           36,471            31,669
Tie cells                       5,102             651
Scan registers, chain 8 and 9   5,009 and 79      5,009 and 79
Utilization of the top's rows   32.4%             30.6%
Setup WNS at global placement   -0.35 ns          +0.57 ns
Setup WNS at placement          +0.07 ns          +0.16 ns
Setup TNS at placement          0.00 ns           0.00 ns
Floorplan check                 FAIL (238)        PASS
==============================  ================  ================

The placed top is shown below, after the fixes.

.. image:: ldpc_pool_placed.png
   :width: 600

2 Worst path
============

The worst path runs from ``dec_ready`` (4.5 ns budget) through the decoded
port's enable logic into the output register bank, whose 64 data bits hang
on one enable behind three levels of repair buffers.

.. code-block:: text

   Startpoint: dec_ready (input port clocked by clk_core)
   Endpoint: u_dec_port/dec_data[56]$_DFFE_PP_
     5.100 ^ input external delay
     5.634 ^ input12691/X (sg13g2_buf_2)
     6.391 ^ u_dec_port/_0721_/Y (sg13g2_nand2b_2)
     8.179 ^ u_dec_port/dec_data[56]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
     0.165   slack (MET)

The next endpoint is ``u_dispatch/llr_ready`` at +0.20 ns. Both are met, but
with less margin than the clock tree will take.

3 Causes and fixes
==================

The grid stopped twice on channels that pdngen could not reach from
TopMetal2 (PDN-0178, PDN-0179). The first was the strip between the top of
``u_engine2`` and the PLL, the second the lowest row of the west band, whose
Metal1 rail overlapped the engine's top edge by 0.12 um. The PLL was moved to
y = 1,130 um, so that its keep-out ends on the engine's edge, the rows under
the keep-out were trimmed, and the top's rows now start 1 um above the
engines.

The first run failed the floorplan check with 238 faults, all of them
``VDDPLL`` and ``VSSPLL`` pins inside the die. ``set_voltage_domain
-secondary_power`` had made pdngen draw both PLL supplies on every Metal4 and
TopMetal2 strap of the die.

.. code-block:: text

   VDDPLL swire boxes 2333 layers Metal4 TopMetal1 TopMetal2 bpins 2

The PLL supplies left the voltage domain, and now exist only as their own
10 um TopMetal1 straps from the west edge onto the PLL's pins.

Every flop of the kit has a reset pin, so each register without a reset ties
it high, and ``repair_tie_fanout`` gave each of those pins a tie cell of its
own (4,924 at the top, 9,943 in the engine). Its ``-max_fanout`` option did
not change that, and without it ``repair_design`` left a tie net with 2,736
loads. ``flow/tcl/ties.tcl`` now gives each tie cell eight loads, the kit's
fanout limit.

4 Not checked
=============

The PLL views give the divider inputs and RESET no timing checks, so OpenSTA
rejects the quasi-static bounds on them (STA-1551, "not a valid endpoint")
and those pins are not timed. Hold, the clock tree, routing and the engines'
internal paths were not run. pdngen's channel repair leaves one Metal5 VSS
strap across the west band and the hub at y = 1,159 um (PDN-0110, no via to
TopMetal2), which was not examined further.

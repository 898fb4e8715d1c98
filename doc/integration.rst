.. ==============================================================================
.. integration.rst : chip integration notes for the decoder pool
.. ==============================================================================

=====================================================
LDPC decoder pool ``ldpc_pool``: integration notes
=====================================================

1 Design
========

``ldpc_pool`` is a hard macro for the deep-space telemetry receiver in IHP
SG13G2. It takes channel LLRs from the demodulator, decodes each codeword in
one of four GF(64) LDPC engines and passes the decoded symbols to the frame
processor in arrival order. It runs at 120 MHz from its own PLL, which is
configured over a serial register ring. Ports and register fields are defined
in the interface document. These notes give what the chip needs around the
macro.

Every figure below that is marked *plan* is taken from the specification and
has not yet been measured on the layout. It will be replaced by the measured
value from the final sign-off run.

2 Outline and pins
==================

The outline is an L in a bounding box of 3,990 x 5,090 um (fixed at RTL
freeze from the measured area). The northeast quarter is left to the demodulator. The hand-off LEF
and GDS carry the L outline, and no cell, wire or fill lies in the notch.

The pins are placed by edge as follows.

===============================  ===================================  =========================================
Edge                             Pins                                 Neighbour
===============================  ===================================  =========================================
Inner edge on the south side of  ``llr_*``, ``llr_clk``               Demodulator
the notch (y = 2,545 um)
South edge, at the foot of the   ``dec_*``, ``dec_clk``               Frame processor
lane (x about 1,915 to 2,065
um)
West edge, within 300 um of the  ``ref_clk``, ``ring_*``,             Clock source, ring master, test
PLL (y about 1,615 to 1,845 um)  ``core_rst_n``, ``pll_bypass``,      controller
                                 ``scan_*``, ``test_mode``,
                                 ``VDDPLL``, ``VSSPLL``
Outer edges of the L             ``VDD``, ``VSS``                     Chip power grid
===============================  ===================================  =========================================

The LLR pins lie above the intake in the hub, and ``llr_clk`` is placed among
them. The decoded pins lie next to the decoded port FIFO, with ``dec_clk``
among them. The chip must not route signals over the PLL, which sits against
the west edge in the band from y = 1,615 to 1,845 um.

3 Supplies
==========

The macro has two supply pairs.

==========  =======  ===========  =================================================  ============================
Pair        Voltage  Current      Connection                                         Static IR drop limit
==========  =======  ===========  =================================================  ============================
``VDD``,    1.2 V    *plan*       TopMetal2 grid, fed from the outer edges of the L  3% in total, 1.5% inside an
``VSS``                                                                              engine and 1.5% at the top
``VDDPLL``  1.2 V    4 mA         Own straps from the west edge to the PLL           1.5%
,
``VSSPLL``
==========  =======  ===========  =================================================  ============================

The chip grid must reach the ``VDD`` and ``VSS`` pins along the outer edges
without passing through the notch. ``VDDPLL`` and ``VSSPLL`` are a separate
pair and need their own 1.2 V source at the west edge. The IR drop of both
pairs has not yet been measured.

4 Resets and straps
===================

Both resets are active low. Each must stay asserted for at least the time
below, with its clock running.

================  ==========================  =====================================================
Reset             Minimum low time            Clock that must run
================  ==========================  =====================================================
``core_rst_n``    4 core clock cycles         The core clock of the mode
``ring_rst_n``    4 ``ring_clk`` cycles       ``ring_clk``
================  ==========================  =====================================================

In bypass mode the core clock is ``ref_clk``, so 4 core clock cycles are
160 ns. ``pll_bypass`` and ``test_mode`` may change only while both resets are
asserted.

At power-up both resets are held low, the straps are set, and ``ref_clk`` and
``ring_clk`` are started. ``ring_rst_n`` is released first. In func mode the
PLL then locks with the reset dividers (120 MHz from 25 MHz), and the core
stays in reset until ``LOCK`` has been synchronized, so ``core_rst_n`` can be
released at any time after ``ring_rst_n``. ``llr_ready`` rises once the core
holds the iteration cap from the ring, about 6 ``ring_clk`` cycles after the
core reset ends.

A core reset drops every codeword in flight and keeps the ring registers. A
ring reset alone restores the ring registers and, in func mode, also resets the
core for the PLL lock time.

5 PLL bring-up over the ring
============================

The ring is a 32-bit shift register on ``ring_clk``, accessed LSB first with
``ring_cs_n`` low for exactly 32 edges. The reset dividers (``REFDIV`` 5,
``FBDIV`` 96, ``POSTDIV`` 4) give 120 MHz from a 25 MHz reference, so no write
is needed for normal operation. Other dividers are loaded as follows.

1. Read the ring, and keep the value read.
2. Write it back with ``PLL_RST`` (bit 0) set and ``FRAME_ERR`` (bit 24)
   cleared to 0.
3. Write the new ``REFDIV``, ``FBDIV`` and ``POSTDIV`` with ``PLL_RST`` still
   set.
4. Write the same dividers with ``PLL_RST`` cleared.
5. Read the ring until ``LOCK`` (bit 25) is 1. Lock takes 64 ``ref_clk``
   cycles (2.56 us) after the PLL reset is released.

Dividers written in the same frame that changes ``PLL_RST`` are ignored, which
is why steps 3 and 4 are separate frames. ``FRAME_ERR`` is cleared by writing
1, so a write that copies a read value back must put 0 in bit 24 to keep the
flag. In func mode the core is held in reset while ``PLL_RST`` is set and
until lock is synchronized, so traffic must be stopped before step 2.

6 Clocks
========

The macro takes three clock inputs and forwards its core clock on two outputs.

============  =========  ======================================  ===========================================
Clock         Frequency  Source                                  Notes
============  =========  ======================================  ===========================================
``ref_clk``   25 MHz     Chip reference                          PLL reference, core clock in bypass mode
``ring_clk``  20 MHz     Ring master                             Asynchronous to the core, must run during a
                                                                 ring reset
``scan_clk``  25 MHz     Test controller                         Every register in test mode
``llr_clk``   core       Output, forwarded beside the LLR pins   120 MHz in func mode, ``ref_clk`` in
                                                                 bypass, ``scan_clk`` in test mode
``dec_clk``   core       Output, forwarded beside decoded pins   As ``llr_clk``
============  =========  ======================================  ===========================================

The demodulator launches ``llr_*`` and captures ``llr_ready`` on ``llr_clk``.
The frame processor does the same on ``dec_clk``. Each forwarded clock leaves
the core clock tree at the mean clock arrival of its port registers, so the
neighbours see the clock that the port budgets count from. The skew between a
forwarded clock and the mean arrival at its port registers is limited to
300 ps, and every port register must lie within 300 ps of that mean. The
measured skew follows from the final layout and has not yet been measured.

The insertion delay from the PLL output to any register is at most 5.1 ns at
the slow corner (*plan*). The chip does not need to balance its own clocks to
this value, because the port timing refers to the forwarded clocks.

7 Port timing budgets
=====================

Each budget is the part of the clock period used outside the macro. For an
input it runs from the clock edge to the pin, and for an output from the pin
to the capturing register, setup included. The LLR and decoded budgets count
from the mean clock arrival at the port registers, which ``llr_clk`` and
``dec_clk`` show at the pins. The ring budget counts from the ``ring_clk`` pin.

The budgets are listed below.

===================================================  =========  ==========  ===================
Ports                                                Direction  Budget      Reference
===================================================  =========  ==========  ===================
``llr_valid``, ``llr_last``, ``llr_data``            in         3.3 ns      ``llr_clk``
``llr_ready``                                        out        3.3 ns      ``llr_clk``
``dec_ready``                                        in         4.5 ns      ``dec_clk``
``dec_valid``, ``dec_last``, ``dec_data``,           out        4.5 ns      ``dec_clk``
``dec_iter``, ``dec_pass``
``ring_cs_n``, ``ring_sdi``                          in         22 ns       ``ring_clk`` pin
``ring_sdo``                                         out        22 ns       ``ring_clk`` pin
``scan_en``, ``scan_in``                             in         10 ns       ``scan_clk``
``scan_out``                                         out        10 ns       ``scan_clk``
===================================================  =========  ==========  ===================

The scan budget is 25% of the 40 ns ``scan_clk`` period, which is the rule for
every timed port not listed. The budgets hold with every input driven by ``sg13g2_buf_4`` and every output
loaded with 25 fF. A stronger load or a weaker driver at chip level must be
checked against the macro's Liberty view. ``core_rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through synchronizers inside the macro.
``pll_bypass`` and ``test_mode`` are straps and are not timed.

8 Hand-off views
================

The top Makefile builds the views below from the repository. All are *plan*
until the final sign-off run passes.

==========================  ====================================================================
View                        Contents
==========================  ====================================================================
GDS                         Assembled layout of ``ldpc_pool`` with the L outline, engines and
                            PLL
LEF                         Abstract of ``ldpc_pool`` with the L outline, pins and blockages
Liberty                     Timing model of ``ldpc_pool`` at the slow and fast corners
Netlist                     Verilog netlist of ``ldpc_pool`` after routing
SPEF                        Extracted parasitics at each corner
SDC                         Constraints per mode (func, bypass, shift) with the port budgets
Engine views                LEF and Liberty of ``ldpc_engine``
PLL views                   Behavioural model, timing view and abstract of ``pll``
==========================  ====================================================================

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
one of four GF(64) LDPC engines (``ldpc_engine``, hardened partitions) and
passes the decoded symbols to the frame processor in arrival order. It runs at
120 MHz from its own PLL, which is configured over a serial register ring.
Ports and register fields are defined in the interface document.

These notes describe release 1.1, the signed-off release (made from commit
6c3d4ba and built by ``make signoff`` at commit 117730d), laid out on the
outline below. Every measured figure names the run that gave it. Release 2.0,
in progress, sets the engines' truncation length to 12 and shrinks the
engine to 1,900 x 1,592 um and the bounding box to 3,990 x 5,066 um, with
the notch from x = 1,995 um and y = 2,533 um (specification, sections 1 and
8, the outline of its third flow pass). Its west pins, PLL and PLL supply straps move with the box, so none of
the places below holds for it. The notes will describe release 2.0 once its
layout is signed off.

Release 2.0 also changes the register ring's two crossings (interface
document, section 8, from commit 5bde8ac). In release 1.1 two frame errors
less than a ``ring_clk`` period apart can leave ``FRAME_ERR`` clear, a core
reset can erase a frame error that has not yet crossed, and after a core
reset the core can take its cap from an exchange made before it. With release
1.1 the ring master must therefore keep ``ring_clk`` running.

2 Outline and floorplan
=======================

The outline is an L in a bounding box of 3,990 x 5,435 um. The demodulator
owns the northeast quarter (the notch, 1,995 x 2,717.5 um, from x = 1,995 um
and y = 2,717.5 um), so the L covers 16,264,237.5 um2. No cell, wire or fill
of the macro lies in the notch, and the chip grid must reach the macro
without passing through it.

The macros are placed as listed below, in um from the lower-left corner of the
die.

=============  ===========  ============  ===============  ==============
Instance       Orientation  Lower left    x extent         y extent
=============  ===========  ============  ===============  ==============
``u_engine2``  N            15, 15        15 to 1,915      15 to 1,730
``u_pll``      N            15, 1,745     15 to 195        1,745 to 1,905
``u_engine1``  N            15, 1,960     15 to 1,915      1,960 to 3,675
``u_engine0``  N            15, 3,705     15 to 1,915      3,705 to 5,420
``u_engine3``  FN           2,065, 15     2,065 to 3,965   15 to 1,730
=============  ===========  ============  ===============  ==============

Each engine is 1,900 x 1,715 um, and ``u_engine3`` is mirrored so that its
pins face the lane. The west band between ``u_engine2`` and ``u_engine1``
(y = 1,730 to 1,960 um) holds the PLL with its keep-out, the ring, the clock
root and the synchronizers. The lane runs from x = 1,915 to 1,995 um above
y = 1,730 um and to 2,065 um below it, and carries the engine buses. The hub
east of the lane (y = 1,730 to 2,717.5 um) holds the intake under the LLR
pins, the dispatcher and the reorder buffer. The macros stand at least 15 um
from the die edge, and ``u_engine0`` and ``u_engine1`` are 30 um apart.

3 Pins
======

The pins are placed by edge as below. The places are those of the top's pin
stage, and the west pins follow the PLL.

=====================  ==============================  ============  ===============================  ================
Edge                   Place (um)                      Layer         Pins                             Neighbour
=====================  ==============================  ============  ===============================  ================
Notch, south-facing    y = 2,717.5, from x = 2,400     Metal4        ``llr_data[63:0]``,              Demodulator
                       eastward at a pitch of 1.44                   ``llr_valid``, ``llr_last``,
                                                                     ``llr_clk``, ``llr_ready``,
                                                                     ``llr_data[127:64]``, in this
                                                                     order
South                  x = 1,920 to 2,060, at the      Metal2        ``dec_*``, ``dec_clk``           Frame processor
                       foot of the lane
West                   y = 1,922 to 1,959, north of    Metal3,       ``ref_clk``, ``ring_*``,         Clock source,
                       the PLL keep-out, within 300    Metal5        ``core_rst_n``, ``pll_bypass``,  ring master,
                       of the PLL                                    ``test_mode``, ``scan_*``        test controller
West                   y = 1,860 to 1,870 and 1,780    TopMetal1     ``VDDPLL``, ``VSSPLL``           PLL supply
                       to 1,790, 2 deep
Whole L                Horizontal stripes, 4 wide at   TopMetal2     ``VDD``, ``VSS``                 Chip power grid
                       a pitch of 30
=====================  ==============================  ============  ===============================  ================

The LLR pins are 0.30 x 1.00 um. A place within 0.5 um of one of the grid's
Metal4 straps is skipped, so the row runs to about x = 2,595 um. ``llr_clk`` lies among the LLR pins and
``dec_clk`` at the west end of the decoded pins. The edge pins may use Metal2
and Metal4 on the south edge and Metal3 and Metal5 on the west edge.

The west signal pins lie between the PLL's keep-out and ``u_engine1``, the
only part of the west band clear of the keep-out, with the scan pins in the
lower half (y = 1,922 to 1,940 um).

``VDD`` and ``VSS`` are the TopMetal2 stripes of the macro's grid, alternating
15 um apart. They end at the west edge and at the east edges of the L, and
the stripes that cross the PLL's rows start east of the PLL.

4 Resets and straps
===================

Both resets are active low. Each must stay asserted for at least the time
below with its clock running (specification, section 7.4).

================  =====================  ===============================  ======================
Reset             Minimum low time       At the nominal clocks            Clock that must run
================  =====================  ===============================  ======================
``core_rst_n``    4 core clock cycles    33.3 ns in func, 160 ns in       The core clock of the
                                         bypass and in test mode          mode
``ring_rst_n``    4 ``ring_clk`` cycles  200 ns                           ``ring_clk``
================  =====================  ===============================  ======================

Both resets are asserted asynchronously and released through two-stage
synchronizers inside the macro. The SDC bounds each input to one period of
its domain (8.333 ns and 50 ns in func) and gives it no hold check, so the
chip needs no timing on them beyond the minimum low time. In test mode every
reset is taken from ``core_rst_n``. ``pll_bypass`` and ``test_mode`` are
straps and may change only while both resets are asserted.

At power-up both resets are held low, the straps are set, and ``ref_clk`` and
``ring_clk`` are started. ``ring_rst_n`` is released first. In func mode the
PLL then locks with the reset dividers (120 MHz from 25 MHz), and the core
stays in reset until ``LOCK`` has been synchronized, so ``core_rst_n`` can be
released at any time after ``ring_rst_n``. ``llr_ready`` rises once the core
holds the iteration cap from the ring, about 6 ``ring_clk`` cycles after the
core reset ends.

A core reset drops every codeword in flight and keeps the ring registers. A
ring reset alone restores the ring registers and, in func mode, also resets the
core for the PLL lock time (64 ``ref_clk`` cycles, 2.56 us) and the
synchronizer delay.

5 PLL
=====

5.1 Placement and keep-out
--------------------------

The PLL (``u_pll``, an abstract of 180 x 160 um) is placed at (15, 1,745) um in
orientation N. Its signal pins face east into the west band on Metal3, and its
supply pins face west on TopMetal1. Its abstract obstructs every layer from
Metal1 to TopMetal2 over the whole macro outside the pin windows.

A keep-out of 15 um surrounds the PLL (x = 0 to 210 um, y = 1,730 to
1,920 um). No standard cell is placed in it, and it is closed to signal wires
on every routing layer except a corridor on Metal2 to Metal4 in front of the
PLL's east pins. The corridor's east 3.6 um (x = 206.4 to 210 um) are a
fence, open on those layers only in a band reaching 0.5 um beyond each pin
on either side, where the pin's own net leaves. The strip west of the PLL
stays open on TopMetal1, where the supply straps enter. The partition check
judges the keep-out; on the seventh pass's routed top it found no cell and no
foreign signal wire in it (run record of the seventh pass, section 4).

Each PLL signal input has an antenna diode on its net just outside the
keep-out, and each gate that a PLL output drives has one beside it, as at
every hard macro of the block. The abstract carries no antenna areas and the
block's GDS holds no PLL layout, so no check of the block measures the
PLL's own wire and gates, for which the PLL's layout must meet the kit's
antenna rules itself.

5.2 Supply straps
-----------------

``VDDPLL`` and ``VSSPLL`` run as straps of their own on TopMetal1 from the
west edge onto the PLL's supply pins. Each strap reaches from x = 0 to the east
end of its pin at x = 35 um, 15 um between the die edge and the PLL and 20 um
over the pin, and lands on the pin without a via. The table gives the straps
and their current density at the PLL's 4 mA.

==========  =========  =====  ======  ================  =========  ===============
Strap       Layer      Width  Length  y (um)            Density    DC limit
==========  =========  =====  ======  ================  =========  ===============
``VDDPLL``  TopMetal1  10 um  35 um   1,860 to 1,870    0.4 mA/um  15 mA/um
``VSSPLL``  TopMetal1  10 um  35 um   1,780 to 1,790    0.4 mA/um  15 mA/um
==========  =========  =====  ======  ================  =========  ===============

The limit is the ``DCCURRENTDENSITY AVERAGE`` of TopMetal1 in the kit's
technology LEF. At 4 mA over 10 um the straps carry 0.4 mA/um, 2.7% of it.
The 4 mA is the PLL's estimated draw, from its own 1.2 V supply. The IR share
check of the seventh pass read 0.4 mA/um in each strap.

5.3 Timing
----------

``CLK_OUT`` has 0.6 ns of source latency, taken from the PLL's estimated
timing view, and the top's SDC sets it on ``clk_core``. ``LOCK`` is
asynchronous to every clock and is synchronized in the core and ring domains.
``RESET`` and the divider inputs are bounded to one ring period with no hold
check, because the dividers change only while the PLL is held in reset.

5.4 Bring-up over the ring
--------------------------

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

6.1 Clock pins
--------------

The macro takes three clock inputs and forwards its core clock on two outputs.

============  =========  ======================================  ===========================================
Clock         Frequency  Source                                  Notes
============  =========  ======================================  ===========================================
``ref_clk``   25 MHz     Chip reference                          PLL reference, core clock in bypass mode
``ring_clk``  20 MHz     Ring master                             Asynchronous to the core, must run during a
                                                                 ring reset, and may stop between frames at
                                                                 other times from release 2.0 (section 1)
``scan_clk``  25 MHz     Test controller                         Every register in test mode
``llr_clk``   core       Output, forwarded beside the LLR pins   120 MHz in func mode, ``ref_clk`` in
                                                                 bypass, ``scan_clk`` in test mode
``dec_clk``   core       Output, forwarded beside decoded pins   As ``llr_clk``
============  =========  ======================================  ===========================================

6.2 Forwarded clocks
--------------------

The demodulator launches ``llr_*`` and captures ``llr_ready`` on ``llr_clk``,
and the frame processor does the same on ``dec_clk``. Each forwarded clock
leaves the core clock tree through a clock buffer beside its pins. The port
budgets count from the mean clock arrival of the top's registers on the core
clock (section 7), and each forwarded clock must reach its pin within 300 ps
of that mean, so the neighbours see the edge that the budgets count from.
Every port register must also lie within 300 ps of the mean.

The forwarded-clock check (``make check-forwarded-clocks``) measures both,
in every mode, one corner a session. The table gives its figures on the
top of release 1.1 (ECO 1's final layout) in func mode, against the mean that the budgets count from and against the
mean of the clock's own port registers. Both arrivals include the PLL's
0.6 ns of source latency, which cancels in the skew, and the figures rest
on the PLL's estimated timing view.

===========  ===============  ============  ==============  ===============  =====================
Clock        Corner           At the pin    Budgets' mean   Own registers'   Port registers over
                                            (skew)          mean (skew)
===========  ===============  ============  ==============  ===============  =====================
``llr_clk``  slow_1p08V_125C  3.158 ns      3.141 (+0.017)  3.091 (+0.067)   0 of 209
``llr_clk``  fast_1p32V_m40C  1.728 ns      1.707 (+0.021)  1.678 (+0.050)   0 of 209
``dec_clk``  slow_1p08V_125C  3.131 ns      3.141 (-0.010)  3.030 (+0.101)   0 of 81
``dec_clk``  fast_1p32V_m40C  1.749 ns      1.707 (+0.042)  1.636 (+0.113)   0 of 81
===========  ===============  ============  ==============  ===============  =====================

Both clocks reach their pins within 300 ps of both means in every mode, and
every port register lies within 0.165 ns of either mean. The check fails on
its planted bad input (a heavy load on both pins). Each clock's last stage
is a ``sg13g2_buf_16`` port buffer, sized in release 1.0's fourth ECO round
from the ``sg13g2_buf_1`` that port buffering left beside the pin (0.27 ns
at slow into the pin's 25 fF). ``llr_clk``'s buffer sits beside its pin.
In release 1.0 ``dec_clk``'s buffer sat beside its pin at the south edge
and hung on a tree leaf 1.3 mm north of it (0.267 ns after its port
registers' mean at slow). In release 1.1 a new buffer sits beside the
driver of the tree net above that leaf, takes its input there and drives
the 1.75 mm to the pin (slew 0.32 ns at the pin at slow), so the edge
arrives 0.101 ns after that mean (ECO run record, section 5).
The sign-off clocks check passes (port skew 0.411 ns against 500 ps, 0 of
292 port registers over).

6.3 Insertion delay and sink groups
-----------------------------------

The insertion delay from ``u_pll/CLK_OUT`` to any register or SRAM clock pin,
the engines' included, is at most 5.1 ns at the slow corner (specification,
section 8). Inside an engine its own tree adds up to 2.225 ns at the slow
corner (the engine's sign-off run of the fifth pass).

The engine clock pins are not sinks of the top's tree. They are driven by a
buffered trunk of their own from the clock multiplexer, which is not
balanced with the top's registers, and the top's clock gates are hung
higher in the tree so that the registers behind them meet the free
registers (specification, section 8). The table gives the latency of each
group from the insertion check on the sign-off layouts of release 1.1
(func, slow corner, late, counted from ``u_pll/CLK_OUT`` without the PLL's
source latency).

==================  ======  ==============================  ==============================
Sinks               Count   Aim                             Release 1.1
==================  ======  ==============================  ==============================
Top port registers  290     Within 300 ps of the mean       2.534 to 2.793 ns, mean 2.601
Lane registers      1,050   Within 500 ps of the mean       2.545 to 3.107 ns, mean 2.724
Engine clock pins   4       At most 2.0 ns                  1.372 to 1.838 ns
Engine registers    39,108  At most 4.8 ns                  3.352 to 4.179 ns, mean 3.797
==================  ======  ==============================  ==============================

The worst insertion is 4.309 ns, at ``u_engine0/u_mstore``: 0.483 ns in the
multiplexers, 1.425 ns on the trunk and 2.400 ns inside the engine. The
insertion check read 44,655 register and SRAM clock pins.

6.4 Skew across the engine boundaries
-------------------------------------

No share of the period is set aside for skew at an engine's edge. Each side
of a crossing path is timed over half the period (4.167 ns in func) from the
mean clock arrival of its own level's registers, and the top's sign-off times
the whole path through the engines' timing views. With ``S`` the lag of the
engine registers' mean arrival behind the clock at the lane register, the
top's part of the path (``d``) is bounded as below, uncertainty and the
registers' own setup and hold times aside.

=====================  =========================  ==========================
Path                   Setup                      Hold
=====================  =========================  ==========================
Lane to engine input   ``d`` <= 4.167 ns + ``S``  ``d`` >= ``S``
Engine output to lane  ``d`` <= 4.167 ns - ``S``  ``d`` >= -``S``
=====================  =========================  ==========================

A lag in either direction therefore takes setup room from one direction and
needs as much delay in the other. The skew allowed across each boundary is
the ``S`` for which the longest output path fits in 4.167 ns - ``S`` and the
shortest input path is at least ``S`` long (or, for a negative ``S``, the
longest input path fits in 4.167 ns + ``S`` and the shortest output path is
at least -``S`` long). Within a level the engine's port registers must lie
within 300 ps of the engine's mean (its sign-off clocks check, 0.104 ns in
the engine's sign-off run of the fifth pass) and the lane registers within
500 ps of the top's.

In release 1.1 the engine registers that exchange data with a lane lag its
registers by 0.88 ns (``u_engine1``) to 1.19 ns (``u_engine0``) on the
means. Hold across every engine edge passes in the flat sessions, by at
least 0.059 ns at the fast corner, and setup by at least 0.73 ns.

7 Port timing budgets
=====================

7.1 Top level
-------------

Each budget is the part of the clock period used outside the macro. An input
may change up to its maximum delay after the reference edge. An output's
maximum delay is the time that the outside needs from the pin to its
capturing register, setup included. Every minimum delay is 0 ns, so the
outside holds its data until the reference edge. The LLR, decoded and scan
budgets count from the mean clock arrival of the top's registers on the
port's clock, which the forwarded clocks show at their pins. The ring budget
counts from the ideal edge at the ``ring_clk`` pin.

The table gives the budgets of the func and bypass modes.

===================================================  =========  ==============================  ===================
Ports                                                Direction  Budget                          Reference
===================================================  =========  ==============================  ===================
``llr_valid``, ``llr_last``, ``llr_data``            in         3.3 ns                          Mean, core clock
``llr_ready``                                        out        3.3 ns                          Mean, core clock
``dec_ready``                                        in         4.5 ns                          Mean, core clock
``dec_valid``, ``dec_last``, ``dec_data``,           out        4.5 ns                          Mean, core clock
``dec_iter``, ``dec_pass``
``ring_cs_n``, ``ring_sdi``                          in         22 ns                           ``ring_clk`` pin
``ring_sdo``                                         out        22 ns                           ``ring_clk`` pin
``scan_in[8:0]``, ``scan_out[8:0]``                  in, out    25% of the core period          Mean, core clock
``scan_in[9]``, ``scan_out[9]``                      in, out    25% of the ring period          Mean, ``ring_clk``
===================================================  =========  ==============================  ===================

In shift mode every data port, the ring's included, takes 25% of the
``scan_clk`` period (10 ns) from the mean arrival of ``clk_scan``. The core
clock is ``clk_core`` in func and ``ref_clk`` in bypass, where the LLR and
decoded budgets stay at 3.3 ns and 4.5 ns.

The reference is the clock arrival, at every corner, at the register whose
arrival lies nearest the mean of all the level's registers on that clock.
Before the clock tree is built it is the ideal clock. In the seventh pass's
top sign-off run the mean was 3.150 ns (func, slow corner, source latency
included).

The budgets hold with every input driven by ``sg13g2_buf_4`` and every output
loaded with 25 fF. A stronger load or a weaker driver at chip level must be
checked against the macro's Liberty view. Sign-off limits slew to 1.0 ns on
every pin of the top.

7.2 Engine partition
--------------------

Every engine port is registered inside the engine and again in the lane, so
the engine's SDC gives each side half the period. The table gives the engine's
budgets.

=================================================  =========  ===========================  ===========================
Ports                                              Direction  Budget                       Reference
=================================================  =========  ===========================  ===========================
``in_valid``, ``in_last``, ``in_abort``,           in         50% of the period (4.167 ns  Mean, engine's registers
``in_tag``, ``in_data``, ``out_grant``,                       in func, 20 ns in bypass
``cfg_iter_cap``, ``scan_in``                                 and shift)
``in_credit``, ``out_req``, ``out_valid``,         out        50% of the period            Mean, engine's registers
``out_last``, ``out_tag``, ``out_data``,
``out_iter``, ``out_pass``, ``stat_busy``,
``scan_out``
``rst_n``                                          in         One period, no hold check    None (asynchronous)
=================================================  =========  ===========================  ===========================

Every minimum delay is 0 ns, and the driver and load are those of the top.
The engine's latest register receives the clock 2.225 ns after its ``clk``
pin at the slow corner, 1.431 ns at typ and 0.981 ns at the fast corner
(the engine's sign-off run of the fifth pass). ``scan_en`` and
``test_mode`` are held by case analysis in each mode.

7.3 Slack
---------

The table gives the worst slack over every mode and corner. The top's figures
rest on the engines' timing views and the PLL's estimated views.

=============================  =========================  ======================================
Check                          Setup, hold                Run
=============================  =========================  ======================================
Engine sign-off                +0.599 ns, +0.045 ns       Engine sign-off run, fifth pass
Top sign-off, release 1.0      +0.068 ns, +0.049 ns       Top sign-off run, seventh pass
Top sign-off, release 1.1      +0.067 ns, +0.052 ns       ECO 1 sign-off run
Flat timing of both levels     +0.067 ns, +0.045 ns       Flat timing check, ECO 1 layout
=============================  =========================  ======================================

The worst setup path is inside the top, a compare chain of the intake's
beat-pair merge. The flat sessions and the top's sessions through the
engines' timing views agree within 0.36 ns on setup and 0.16 ns on hold at
every engine pin, the views mostly optimistic (run record of the seventh
pass, section 4).

8 Supplies, IR drop and power
=============================

8.1 Supplies
------------

The macro has two supply pairs.

=====================  =======  ===========================  ===========================  ===============================
Pair                   Voltage  Current                      Connection                   Static IR-drop limit
=====================  =======  ===========================  ===========================  ===============================
``VDD``, ``VSS``       1.2 V    About 247 mA at the          TopMetal2 stripes across     1.5% in each engine and 1.5%
                                workload (seventh pass,      the L                        at the top, 3% in all
                                derived from its power)
``VDDPLL``,            1.2 V    4 mA (estimate)              Own TopMetal1 straps at the  1.5%, within the top's share
``VSSPLL``                                                   west edge
=====================  =======  ===========================  ===========================  ===============================

``VDDPLL`` and ``VSSPLL`` are a separate pair and need their own 1.2 V source
at the west edge. The specification's 3% of static drop is shared equally
between the engine and the top, as each level's sign-off limits give it, and
the PLL supply is judged within the top's share. Each level's share is
measured from its own supply pins.

8.2 IR drop
-----------

The table gives the static drop of each level at the workload.

===============  ===================  ======  =============  =======================================
Level            Net                  Limit   Measured       Run
===============  ===================  ======  =============  =======================================
``ldpc_engine``  ``VDD``              1.5%    0.116%         Engine sign-off run, IR share check
``ldpc_engine``  ``VSS``              1.5%    0.082%         Engine sign-off run, IR share check
``ldpc_pool``    ``VDD``              1.5%    0.185%         Top sign-off run, IR share check
``ldpc_pool``    ``VSS``              1.5%    0.148%         Top sign-off run, IR share check
``ldpc_pool``    ``VDDPLL``,          1.5%    0.017%         Top sign-off run, IR share check
                 ``VSSPLL``
===============  ===================  ======  =============  =======================================

The worst engine and top drops add up to 0.301% of the 3% (engine: fifth
pass; top: seventh pass). At the top the
engines enter by their abstracts. The IR share check holds the PLL supply to
2%, the specification's figure for the PLL; the top's sign-off limit holds
it to its 1.5%.

8.3 Power
---------

The table gives the power on the testbench's workload in func mode at the
typical corner, where the SRAMs enter by their typical Liberty views.

===================================  ==========================  =====================================
Part                                 Measured                    Run
===================================  ==========================  =====================================
``ldpc_engine``, each                63.3 mW                     Engine sign-off run, fifth pass
Top's own logic and reorder SRAM     43.3 mW                     Derived from the other rows
PLL                                  4.8 mW (estimate, 4 mA at   Top sign-off configuration
                                     1.2 V)
``ldpc_pool`` in all                 301.5 mW                    ECO 1 sign-off run
===================================  ==========================  =====================================

The top's figure takes each engine's power from the engine's own run and the
PLL's from its estimate.

9 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff`` from the final
databases of both levels, with a generated ``README.rst`` that lists each
file and what it was made from. The views belong to release 1.1 and come
from the final top of functional ECO 1, which takes ``u_lane0`` from three
register stages to two (specification at commit 117730d, section 10) on release 1.0's layout;
its sign-off runs are given in the ECO's run record. Ports, pins, the
outline and every other cell's place are those of release 1.0, whose views
came from the seventh pass's final top (section 7.3). The top's timing views are written without the SDC's driving
cells, which the timing model would otherwise count into every arc from an
input (0.1 ns on ``ref_clk``'s clock path at slow); the integrator's tool
adds the real drivers. The constraints of each mode keep them.

======================================  ======================================================================
View                                    Contents
======================================  ======================================================================
``ldpc_pool.gds``                       Layout of ``ldpc_pool`` with the L boundary, the four engines and the
                                        reorder SRAM merged, and ``pll`` as an empty cell
``ldpc_pool.lef``                       L-shaped abstract: the bounding rectangle as its size, the L as an
                                        OVERLAP polygon, obstructions over the L only, and the pins
``ldpc_pool_{slow,typ,fast}.lib``       Timing views of ``ldpc_pool``, one corner a session, func mode
``ldpc_pool.v``                         Verilog netlist of ``ldpc_pool`` after routing
``ldpc_pool_{slow,typ,fast}.spef``      Parasitics with sign-off's capacitance factors at each corner
``ldpc_pool_{func,bypass,shift}.sdc``   The top's constraints, one mode a file, read back to the same slack
``ldpc_engine.lef`` and ``.lib``        The engine's abstract and timing views at the three corners
``pll*``                                The PLL's behavioural model, abstract and timing views (estimates)
======================================  ======================================================================

The top's timing views time only the ports whose clock enters at a pin:
the ring interface and its scan chain against ``ring_clk``, and
``ring_rst_n`` against ``ref_clk``. The LLR and decoded ports are timed
against ``clk_core``, which starts inside the block at the PLL's output, so
the timing model has no input pin to relate them to and carries no arcs for
them; besides those, it gives each forwarded clock pin an arc from itself
(``llr_clk`` to ``llr_clk``, ``dec_clk`` to ``dec_clk``), whose figures
mean nothing: two writes of the fast view from the same database, parasitics
and script gave 1.782 and -0.0003 ns for the first fall figure of the
``llr_clk`` arc. A read of the slow view of release 1.0 found these arcs and
no others. The integrator times the
LLR and decoded interfaces from their budgets against the forwarded clocks
(sections 6.2 and 7) or with the top's SDC of each mode, not from the
Liberty views.

The flow reads no layout for the PLL, so the GDS holds its cell without the
analog layout, which must be merged at chip level. The notch check
(``make handoff-check``) reads the LEF and GDS back and finds nothing of the
macro in the notch on the seventh pass's views.

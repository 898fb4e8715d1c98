.. flow_fourth_pass.rst : engine signed off, top shift-mode hold and timing ECO

==========================================================
Fourth pass: engine signed off, top shift hold and ECO
==========================================================

Every figure here comes from the flow logs in ``build/`` and the sign-off
command's runs of this pass. The RTL is the frozen one (commit 21ca55f); no
RTL file changed. Both levels were rebuilt, the engine first, and the top on
the new engine's views.

1. Engine
=========

Changes
-------

Three fixes, each from the third pass's sign-off run or its trial engine
(run record of the third pass, sections 2 and 4):

- SRAM read registers (``read_registers.tcl``): the move beside the SRAM
  pins now also runs in the pins stage, ahead of scan stitching, so that the
  chains are ordered with the registers in their final places (stitched
  before the move, four read registers drove up to 363.7 fF against 300 fF).
  Each moved net is marked do-not-touch, so that timing-driven global
  placement puts no buffer on it (in the trial engine it had buffered 40 of
  them, up to 92.5 fF against 64 fF at sign-off). 192 registers moved at
  the pins stage and 192 again at the placement stage.
- Clock tree: a buffer every 300 um instead of 400 um (one register 500 um
  from its trunk buffer had 155 ps of slew at typ against 150 ps).
- Flow SDC: the flow repairs every pin to 0.5 ns of slew, sign-off keeps the
  libraries' limits (two SRAM input slews at 0.619 and 0.600 ns against
  0.595 ns).

Flow figures
------------

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
detailed placement          +0.80 / --           1,540,990
clock tree, after repair    +0.19 / +0.08        1,665,731 (540 hold buffers)
global route, after repair  0.00 / +0.05         1,668,897 (0 overflow)
detailed route              0 violations         -- (0 antenna nets after one round)
final (extracted)           +0.61 / +0.03        1,668,925
==========================  ===================  ==================

The flow's slew limit of 0.5 ns costs area: timing-driven global
placement's repair put 6,341 and 505 buffers on 1,669 and 456 nets (5,500
and 143 on 1,243 and 124 at the third pass), and the design area at
placement rose from 1,493,283 um2 (third pass) to 1,540,990 um2. The engine's timing views, one
corner a session, give an internal clock latency of 1.79 to 2.19 ns at the
slow corner, 1.20 to 1.46 ns at typ and 0.86 to 1.05 ns at the fast corner.

Sign-off runs
-------------

The first run (``signoff run signoff/ldpc_engine.toml -j 6 --record``) passed
every item of every check but failed electrical and clocks on the pending
rows of the third pass, which no longer had a miss under them::

   FAIL  electrical   28 of 29 items passed, 700 s
           fail pending/*: nothing fails under the pending row ldpc_engine:electrical: remove the row
   FAIL  clocks       15 of 16 items passed, 1032 s
           fail pending/*: nothing fails under the pending row ldpc_engine:clocks: remove the row
   SIGNOFF FAIL ldpc_engine (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both rows were removed and the run repeated on the same build
(``-j 4 --record``):

::

   PASS  electrical   28 of 28 items passed, 1013 s
   PASS  slack        60 of 60 items passed, 1014 s
   PASS  clocks       15 of 15 items passed, 2373 s
   PASS  drc          3 of 3 items passed, 3013 s
   PASS  mutants      2 of 2 items passed, 3263 s
   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack +0.463 / +0.014 ns over every mode and corner, power 62.7 mW, cell
area 1,181,300 um2 (standard cells; with the SRAMs 1,668,925 um2, 55.7% of
the core), 60,926 timed endpoints. The mutant check passes with the same
three survivors as before (``engine_ctrl.sv`` lines 381 and 420,
``decision.sv`` line 62); no new test was written for them in this pass.

2. Top
======

Changes
-------

- Shift-mode stage (``shift_hold.tcl``, after the clock tree): in shift the
  ring and the core both run on scan_clk, and the third pass's final top
  read the ring's registers 1.2 ns before the core's mean (port skew 1.235
  ns against 1.2), hold -0.916 ns from the ring into the core's cap
  acknowledge synchronizer and output hold -0.311 ns at ring_sdo; the flow
  timed func only, where those paths are crossings. The stage loads the SDC
  in its shift mode, puts ``buf_8`` cells between the ring clock multiplexer
  and the ring tree until the ring's mean latency lies within 0.3 ns of the
  core's (20 buffers: 1.28 to 3.08 ns against the core's 3.32 ns, flow
  estimate at slow), and repairs hold in shift (572 buffers, from -0.30 ns
  to +0.07 ns).
- Rows (``config.mk``, ``macros.tcl``): row regions that meet side by side
  now meet on the site grid (x = 1,915.20 and 1,995.36 um), so that their
  rows abut; the one-site gap at x = 1,915 and 1,995 um left the cells' pSD
  0.31 um apart or less (pSD.b, seven misses). Rows end 1 um short of every
  macro at either side: cut at the reorder SRAM's edge, the rails ended
  0.08 um from the SRAM's own Metal1 (M1.b, seven misses).
- Repair on global-route parasitics takes the slew limits 15% lower
  (``GRT_SLEW_MARGIN``), for the three reorder SRAM input slews (up to
  0.640 ns against 0.595 ns).
- Timing ECO on the routed top (``eco_parasitics.tcl``, ``eco.tcl``, settings
  in ``eco.mk``), described in section 3.

Flow figures
------------

==========================  ===================  ==================
Stage                       Setup / hold (ns)    Design area (um2)
==========================  ===================  ==================
detailed placement          0.00 / --            12,840,987 (64 read registers moved)
clock tree, after repair    +0.10 / +0.08        12,933,787 (1,659 hold buffers)
shift stage (shift mode)    -- / -0.30 to +0.07  (20 ring tree buffers, 572 hold buffers)
global route, after repair  -0.05 / +0.08        12,949,863 (0 overflow, 6.2% used)
detailed route              0 violations         -- (1 antenna net left, flow's check)
timing ECO                  see section 3        -- (61 cells resized, 12 hold buffers)
final (extracted)           +0.33 / +0.06        12,950,808
==========================  ===================  ==================

The final row is the flow's own extraction with the kit's nominal rules at
both corners, which reads setup about 0.35 ns better than sign-off (section
3).

3. Timing ECO
=============

The last misses are mended on the routed database in two stages between
detailed routing and the final stage. ``eco_parasitics.tcl`` extracts the
routed top and writes one SPEF a corner, the capacitance taken 1.12 times at
the slow corner and 0.88 times at the fast one, as the sign-off command does
with the kit's nominal rules (its corners check notes those factors).
``eco.tcl`` reads the routed database and those files, repairs setup by
sizing and pin swaps and hold by delay buffers, legalizes the new and
resized cells with every other cell locked, strips the wires of every net on
a cell whose master, place or pin nets changed, and routes again.

The scripts were tried first on the final top of the third pass (its routed
database, kept in a scratch folder):

- With one nominal extraction at both corners, the flow read that top's
  worst setup path at +0.065 ns where sign-off read -0.278 ns: sign-off's
  nets carried about 6% more capacitance and its cells about 5% more delay,
  0.343 ns on the 7.6 ns intake path. With the corner factors the ECO's own
  figures before repair were -0.28 ns and a TNS of -10.11 ns, against
  sign-off's -0.278 ns and -10.1 ns.
- Rebuffering stopped with RSZ-0074 (no tree from the global routes of a net
  that it had split), so setup is repaired by sizing and pin swaps only.
  Sizing alone went from -0.278 to -0.175 ns, sizing and pin swaps to -0.022
  ns (118 cells resized, 17 pin swaps), with 21 hold buffers.
- Extracting the database that is then routed drops the router's patches:
  the detailed route met 436,641 violations in its first iteration. The
  extraction therefore runs in a stage of its own, whose database is not
  used further.
- The router stopped with DRT-1010 on short diagonal jogs in its own wires
  to the engines' pins and to the top's pins when it read them back; those
  nets (1,066 at this top) are routed again as well.

That trial was stopped in the second routing iteration (1,587 violations
left) to free the cores for the top of this pass, so it has no routed
result of its own.

On this pass's top, before repair: setup -0.27 ns (TNS -4.90 ns, 69
endpoints), hold -0.15 ns (TNS -0.34 ns, 12 endpoints, worst at
``u_engine3/scan_in[1]``). After repair, on the same parasitics with the
changed nets estimated: +0.05 / +0.05 ns; 61 cells sized up, no pin swap
needed, 12 hold buffers, 82 cells changed and 1,245 nets routed again. The
detailed route ended with 0 violations after 9 iterations; one antenna
round (7 diodes) left 0 antenna nets in the flow's check. The stages took
about 20 minutes on 8 threads.

4. Top sign-off run
===================

The first run of the final top (``signoff run signoff/ldpc_pool.toml -j 10
--record``) failed four checks on pending rows of the third pass that no
longer had a miss under them, and left two items open::

   FAIL  antenna      1 of 2 items passed, 68 s
           fail pending/*: nothing fails under the pending row ldpc_pool:antenna: remove the row
   OPEN  electrical   25 of 28 items passed, 146 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_rob/u_sram/u_macro/A_DIN[31] 0.6091 ns (at most 0.5952)
   FAIL  slack        60 of 61 items passed, 147 s
           fail pending/*: nothing fails under the pending row ldpc_pool:slack: remove the row
   OPEN  clocks       20 of 21 items passed, 285 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.73697 ns (at most 0.5), u_lane0/eng_in_data[41]$_DFFE_PP_/CLK at 3.808, mean 3.071; 1 of 292 port registers over
   FAIL  drc          3 of 4 items passed, 2654 s
           fail pending/*: nothing fails under the pending row ldpc_pool:drc: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row ldpc_pool:levels: remove the row
   SIGNOFF FAIL ldpc_pool (not signed off): 24 passed; failed: antenna, drc, slack, levels; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

Slack now passes in every mode and corner: +0.041 / +0.021 ns (the third
pass's final top: -0.278 / -0.916 ns). DRC has no miss (14 at the third
pass), the antenna check none (2), electrical one SRAM input slew (3), and
the port skew in shift passes (1.235 ns at the third pass); levels passes
on the engine's passing run. Power 295.6 mW, 37,038 timed endpoints.

The four stale rows were removed, the two open rows given this run's
figures, and the run repeated on the same build (``-j 12 --record``):

::

   PASS  antenna      1 of 1 items passed, 113 s
   OPEN  electrical   25 of 28 items passed, 147 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_rob/u_sram/u_macro/A_DIN[31] 0.6091 ns (at most 0.5952)
   PASS  slack        60 of 60 items passed, 150 s
   OPEN  clocks       20 of 21 items passed, 238 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.73697 ns (at most 0.5), u_lane0/eng_in_data[41]$_DFFE_PP_/CLK at 3.808, mean 3.071; 1 of 292 port registers over
   PASS  drc          3 of 3 items passed, 2544 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN ldpc_pool (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

Its figures equal the first run's: slack +0.041 / +0.021 ns, power 295.6
mW, IR drop 0.129% (VSS), 0.092% (VDD) and 0.017% on the PLL supply, 26,941
logic cells (29,473 after synthesis), coverage 100% of lines and 99.7% of
branches, mutants 26 of 30 (all) and 18 of 20 (control), with the six
survivors listed by the run (``engine_ctrl.sv`` lines 106 and 381,
``ldpc_engine.sv`` line 60, ``ldpc_pkg.sv`` line 204, ``ecn.sv`` line 138,
``vnu.sv`` line 29); no new test was written for them in this pass.

Open, with their causes:

- electrical: ``u_rob/u_sram/u_macro/A_DIN[31]`` at 0.609 ns against the
  SRAM's 0.595 ns at slow, in every mode. The flow's repair on global-route
  parasitics left the pin under its 15% lower limit; the ECO sizes for
  timing only. Sizing the pin's driver in the ECO is the next step.
- clocks: port skew 0.737 ns against 0.5 ns in func at slow, one of 292
  port registers (``u_lane0/eng_in_data[41]``, which drives an engine input
  and sits behind the lane's clock gate, at 3.808 ns against a mean of
  3.071 ns). The tree builder balances gated branches coarsely; this pass
  did not treat it.

5. The project's own checks
===========================

Run on this pass's engine and final top (``make check-flat-timing
check-insertion check-clock-slew``, then ``make gates-scan gates-xprop
engine-abstract-check check-partitions check-lock-bypass``; the flat
sessions read the first top sign-off run above and the engine's passing
run; ``make check-ir`` read the repeated top run):

- Flat timing, FAIL: setup -1.7671 ns in func at slow (the clock gate
  enables of ``u_dec_port``, 12.13 ns against 10.37 ns, and
  ``u_dispatch/llr_ready``), hold -0.7046 ns in func at slow (the
  ``llr_ready`` output) and -0.4223 ns at fast; bypass and shift hold -0.70
  and -0.42 ns; setup passes in bypass and shift. 0 unannotated nets. The
  third pass read -1.5391 / -0.6107 ns in func on an older top layout. The
  engines' registers see the clock later than the top's registers, which
  the top's sign-off run through the engines' timing views does not show.
- Insertion delay, FAIL: the delay passes, 5.091 ns at
  ``u_engine2/u_istore/read_data[7]`` against 5.1 ns (44,805 register and
  SRAM clock pins); hold across the engines' input edges fails by up to
  -0.391 ns (``u_engine2``, func, slow) and -0.363 ns at fast, all on the
  core reset into the engines' reset synchronizers (removal at their
  RESET_B pins), and by -0.024 ns on ``u_lane1/eng_in_last`` into
  ``u_engine1`` at fast. The engines' own SDC gives their reset input no
  hold check, and the flat sessions do not carry that exception over; this
  was not changed in this pass.
- Clock slew: not measured, since no SDC sets a clock-path transition; the
  planted clock-slew limit fails as it should (71,840 pins over 0.02 ns).
- Partitions, FAIL only on the engine fill, 55.7% (1,181,263 um2 of cells
  and 487,661 um2 of SRAMs over 2,993,800 um2); channels, the PLL keep-out
  and the notch pass.
- Scan shift simulation PASS on both netlists (engine chains of 4,885 each,
  top stream 5,773 cycles), four-state simulation PASS on both; each
  planted bad netlist fails. Abstract check PASS (166 pins). Lock proof PASS,
  its bad copy fails.
- The planted faults of flat timing and insertion (a late clock tree) fail
  as they should: setup -11.2806 ns, insertion 14.545 ns against 5.1 ns.
- IR share, PASS: engine 0.080% (VDD) and 0.076% (VSS), top 0.092% (VDD),
  0.129% (VSS), PLL supply 0.017%, against 1.5% a level and 2% on the PLL
  supply; PLL straps 0.4 mA/um against 15 mA/um on TopMetal1. Its planted
  bad reports fail.

6. Outline for 52%
==================

The engine's final stage of this pass: design area 1,668,925 um2 (standard
cells and SRAMs; sign-off's cell area 1,181,300 um2 plus the SRAMs' 487,661
um2), 55.7% of the present core of 2,993,800 um2. The flow's 0.5 ns slew
limit and the 300 um tree added 50,867 um2 against the third pass. 52% needs
a core of 3,209,471 um2: with the core width kept at 1,890.24 um, a core
1,697.9 um high, and with the present margins (9.76 um across, 16.18 um up)
an engine outline of 1,900 x 1,715 um. With the three engines of the west
column and its channels of 15, 230, 30 and 15 um, the die's bounding box
becomes 3,990 x 5,435 um = 21,685,650 um2; with the notch kept 1,995 x 2,545
um, the L is 16,608,375 um2. Derived, not laid out; this replaces the third
pass's 1,900 x 1,665 um, which was derived from that pass's smaller engine.

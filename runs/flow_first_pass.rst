.. ==============================================================================
.. flow_first_pass.rst : engine to GDS and sign-off, top to clock tree
.. ==============================================================================

============================================
First pass past placement
============================================

1. Engine
=========

The engine was taken from the placed database through the clock tree,
global routing with repair, detailed routing with antenna repair, and the
final stage (``make engine-views``). The sign-off command then ran every
check on ``build/ldpc_engine/final.odb`` and ``final.gds``.

The first clock tree stage allowed hold repair to break setup. It stacked four
delay cells on one message store data path and left -0.32 ns. Hold repair
now keeps setup, and a setup pass follows it. The first detailed route
stopped in its antenna round (DPL-0036), because filler cells left no room
for the diodes; fillers are now removed for each round and put back.

The following table gives the slow-corner figures of each stage (setup and
hold worst slack, flow estimates up to the final stage, sign-off's own
extraction for the last row).

===============================  ==========  ==========  ==================================
Stage                            Setup (ns)  Hold (ns)   Note
===============================  ==========  ==========  ==================================
Clock tree, before repair        -0.13       -1.07       1,047 hold endpoints, most on scan
Clock tree, after repair         +0.24       +0.08       1,069 hold buffers, 55% utilization
Global route, after repair       +0.09       +0.01       no overflow, 26% of resources used
Detailed route                   --          --          0 violations, 0 antenna violations
Final, flow extraction           +0.50       +0.02
Sign-off, every mode and corner  +0.27       +0.016      ``slack`` 60 of 60 items
===============================  ==========  ==========  ==================================

The registers' clock arrives between 2.9 and 3.3 ns at the slow corner.
report_clock_skew reads 2.2 ns because it counts the clock gates' own pins.
The timing views give 2.20 to 2.77 ns of internal insertion at the slow
corner and 1.05 to 1.31 ns at the fast one.

The sign-off run (``signoff run signoff/ldpc_engine.toml``, 47 minutes at
six jobs) ended with these lines::

    PASS  slack        60 of 60 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  rtl          5 of 6 items passed
    FAIL  electrical   19 of 28 items passed
    SIGNOFF FAIL ldpc_engine (not signed off): 25 passed; failed: gatesim, rtl, crossings, electrical, record

Its figures were 1,160,400 um2 of cells on a 2,993,800 um2 core, 66.3 mW on
the workload, 3.55 m of wire. The crossings item failed for want of an entry
for the reset, which was added and passed in a run of that check alone. The
other failures stand in ``signoff/pending``. The engine's own scan shift
(two chains of 4,885 flops, no mismatch) and four-state simulations pass on
the final netlist, and the abstract check passes (166 pins).

2. Top
======

The top was rebuilt from its floorplan on the routed engine's views, with
the clock muxes anchored beside the PLL output. The first clock tree
balanced the engines' internal insertion and spread the top's registers
over 4.2 to 7.6 ns, so hold repair stopped at 7,018 buffers (RSZ-0060).
Balanced at the engines' pins instead, with a buffer every 300 um on the
trunk, the registers lay within 4.1 to 6.2 ns (including 0.6 ns of source
latency), and repair left setup at -0.88 ns (scan outputs and the intake's
symbol registers) and hold at -0.11 ns with 2,469 hold buffers.

Global routing then stopped with GRT-0116 after 50 extra iterations, at
9.5% of the resources but with 229 overflows in small places::

    Metal4          1487666        174242           11.71%             0 /  2 / 103
    TopMetal1         271368          4731            1.74%             0 /  1 / 74
    Total          5293972        504928            9.54%             2 /  5 / 229

The congestion map was not read yet, so the places are not known. Detailed
routing and the top's sign-off run were not reached.

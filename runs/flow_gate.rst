.. ==============================================================================
.. flow_gate.rst : flow gate on the placed engine
.. ==============================================================================

==========================================
Run record: flow gate on the placed engine
==========================================

1 Run
=====

``make engine-gate`` runs ``scripts/flow_gate.tcl`` in OpenROAD on the placed
engine (``build/ldpc_engine/place.odb``) with the flow's SDC. It fails on any
line of ``check_setup`` (unconstrained endpoints, unclocked registers, loops,
generated clocks), on an SDC warning that an object was not found, on a macro
that is unplaced, outside the core or overlapping another, on a supply pin
that is not on a supply net, and on a supply net whose grid does not reach
every instance (``check_power_grid``).

2 Finding
=========

The first run on the engine placed at 1,900 x 1,600 um failed. The grid was
connected, but the cells that timing repair adds during global and detailed
placement had their supply pins on no net, because the project's own
placement stages did not run ``global_connect`` after repair.

.. code-block:: text

   supply: g_edge\[3\].u_vnu/place14106/VDD is not on a supply net
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.
   FLOW GATE FAIL: 9806 supply pins are not on a supply net

Run on the database after global placement, ``check_power_grid`` also fails,
because cells are not yet on rows there, so the gate reads the database after
detailed placement.

3 Fix
=====

``flow/tcl/global_place.tcl`` and ``flow/tcl/detail_place.tcl`` now run
``global_connect`` before they write their database.

==============================  ================  =================
Figure                          Before            After
==============================  ================  =================
Supply pins off a supply net    9,806             0
check_setup lines               0                 0
Macros checked                  4                 4
Grid connectivity, VDD and VSS  connected         connected
Setup WNS at placement          +0.30 ns          +0.30 ns
Verdict                         FLOW GATE FAIL    FLOW GATE PASS
==============================  ================  =================

4 Not checked
=============

The gate was run on the engine only. The top's placed database was not gated
in this run, and no deliberate unconstrained endpoint or unmatched constraint
was planted to show those two items failing.

Runs
====

``runs.csv`` has one row for each run of a level that reached a stage worth keeping, newest last.
A run that decided something also has a short record here, named after what it decided.

Columns of ``runs.csv``:

=============== ==============================================================
column          meaning
=============== ==============================================================
run             name of the run, and of its record where it has one
commit          commit of the scripts and RTL that made it
level           ``tile`` or ``top``
stage           last stage reached (synthesis, floorplan, place, cts, route)
wns_ps          worst setup slack at the slow corner, in ps
tns_ps          total negative setup slack at the slow corner, in ps
hold_ps         worst hold slack, in ps (ideal clocks before the tree)
overflow        global-route overflow, where routed
drc             detailed-route violations, where routed
area_um2        cell area, taps and fill left out
cells           instance count, taps and fill left out
utilization_pct cells and taps over the core
=============== ==============================================================

Timing before the clock tree is read on estimated wires with ideal clocks, the 5% derates and the
clock uncertainty of the functional SDC.

.. ==========================================================================
.. netlist_counts.rst  Clock gates, scan and BIST by count
.. ==========================================================================

Netlist counts: clock gates, scan flops and BIST
================================================

``scripts/netlist_counts.py`` counts the cells of one module of a netlist
by master and by the names that the RTL gives the BIST units. Synthesis
flattens the logic, so only the BIST registers keep their unit's name, and
the BIST logic cells are not counted. Both levels are counted on their
routed netlists: the engine's ``build/tlstx_engine/final.v`` (the layout of
engine_signoff_06) and the top's ``build/tlstx_top/final.v`` of top run 28.

==================  ================  ================
figure              engine, routed    top, routed
==================  ================  ================
instances           90,651            104,404
scan flops          17,189            13,578
flops without scan  0                 0
clock gates         55                10
memory macros       4                 16
BIST flops          69                511
==================  ================  ================

Every flop of both levels is a scan flop in the routed netlists, and the four
engines' 16 macros and the top's 16 make up the 32 of the design. The
engine's 55 clock gates include the copies that the tree builder made of
the context gates.

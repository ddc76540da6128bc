.. ==========================================================================
.. netlist_counts.rst  Clock gates, scan and BIST by count
.. ==========================================================================

Netlist counts: clock gates, scan flops and BIST
================================================

``scripts/netlist_counts.py`` counts the cells of one module of a netlist
by master and by the names that the RTL gives the BIST units. Synthesis
flattens the logic, so only the BIST registers keep their unit's name, and
the BIST logic cells are not counted. The engine is counted on its routed
netlist (``build/tlstx_engine/final.v``, the layout of engine_signoff_03).
The top has no routed netlist, so it is counted on its synthesized netlist
of commit 26d9716, before the scan flops are swapped in.

==================  ================  ========================
figure              engine, routed    top, synthesized
==================  ================  ========================
instances           90,466            55,976
scan flops          17,189            0 (swapped at layout)
flops without scan  0                 13,570
clock gates         49                10
memory macros       4                 16
BIST flops          69                511
==================  ================  ========================

Every engine flop is a scan flop in the routed netlist, and the four
engines' 16 macros and the top's 16 make up the 32 of the design. The
engine's 49 clock gates include the copies that the tree builder made of
the context gates.

.. ==========================================================================
.. engine_signoff_08.rst  Engine sign-off with the strips cut back
.. ==========================================================================

Engine sign-off 08: the park RAM strips cut back
================================================

1. Run
------

The top's DRC on run 28 found rule M4.S.2 where the engine's drawn supply
strips over its park RAMs start 24 nm from the ends of the RAMs' signal
pins (``runs/top_route_32.rst``). Since commit a54aad4 the strips are
drawn whole in the grid step, as in commit 63e92fd, and
``flow/tlstx_engine/pin_clearance.tcl`` cuts 134 of the 512 back to
40 nm from those pins once the engine's fill is done. The engine's
routing is that of commit 63e92fd, and the top synthesized from its views
gives run 28's netlist again.

A first sign-off run on the engine of commit f0d2728, whose strips were
cut in the grid step, was stopped once that engine had been set aside
(``engine_signoff_07``, not recorded). The engine of commit 2e11e81 was
then signed off whole (``signoff run signoff/tlstx_engine.toml -j 3
--record``, 70 minutes, ``build/signoff/tlstx_engine``), beside top run 32
and a CI run.

2. Result
---------

The run passed::

    SIGNOFF PASS tlstx_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The figures below are beside those of engine_signoff_06.

=============================  ==============  ==============
figure                         run 08          run 06
=============================  ==============  ==============
setup slack, SS                +18.0 ps        +18.0 ps
hold slack, FF                 +8.2 ps         +8.1 ps
cell area                      14,410 um2      14,410 um2
wire length                    617,124 um      617,124 um
power, top's workload          97.9 mW         97.9 mW
static drop, VDD / VSS         0.41% / 0.49%   0.41%
DRC                            60 of 300       60 of 300
                               windows pass    windows pass
=============================  ==============  ==============

The mutant check passed with the five survivors of run 06, which the
specification, section 12, covers. The DRC draws 60 of the engine's 300
windows, so the engine's own run need not have drawn a park RAM's west
edge; the top's DRC draws the engine copies' windows too.

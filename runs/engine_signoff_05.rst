.. ==========================================================================
.. engine_signoff_05.rst  Whole engine sign-off on the current tree
.. ==========================================================================

Engine sign-off 05: the engine on this tree
===========================================

1. Run
------

The top's ``levels`` check needs an engine run on the same GDS and on the
RTL that the engine's bench reads, which now includes the top's files
changed for the second context and descriptor stages. The engine's layout
did not change, so the run is on the GDS of engine_signoff_03
(``signoff run signoff/tlstx_engine.toml -j 4 --record``, commit 552187d,
64 minutes).

2. Result
---------

The run passed::

    SIGNOFF PASS tlstx_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The figures equal those of engine_signoff_03 except the bench's throughput
(214.2 Gb/s, the top's bench after its RTL change) and power (96.2 mW).
Setup slack is +17.6 ps at SS and hold slack +12.0 ps at FF. DRC ran on 60
of the die's 300 windows. The top's ``levels`` check then passed on this run
(``--only levels``).

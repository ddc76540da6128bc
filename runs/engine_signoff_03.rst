.. ==========================================================================
.. engine_signoff_03.rst  Sign-off on the reproducible GDS
.. ==========================================================================

Engine sign-off 03: reproducible GDS
====================================

1. Run
------

A second pass of the finish step gave the same DEF and netlist as
engine_signoff_02, but a GDS with other dates in its library and cell
headers, so its checksum no longer matched the one that sign-off had passed.
The top's ``levels`` check needs the engine's run on the same GDS. The finish
recipe now clears those dates (flow/common/gds_clear_dates.py), and a repeated
finish step gave the same GDS byte for byte. The whole sign-off then ran again
with ``--record`` on that GDS.

2. Result
---------

The run passed with the same figures as engine_signoff_02::

    SIGNOFF PASS tlstx_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The checksums that the run recorded are listed below.

=============================  ================
File                           SHA-256 (start)
=============================  ================
build/tlstx_engine/final.def   304b1cf02e48b866
build/tlstx_engine/final.gds   d192b6db984d08b7
build/tlstx_engine/synth.v     e56d0d9a4cdf2d37
=============================  ================

3. Not checked
--------------

Flat timing with the top, which the top's own scripts cover, and any RTL
change after this run.

.. ==========================================================================
.. engine_signoff_06.rst  Engine sign-off on the grid with pin strips
.. ==========================================================================

Engine sign-off 06: the engine with its macros' pins drawn
==========================================================

1. Run
------

The top's DRC on runs 22 and 26 found rule M4.W.3 on the engine's grid via
pads over its macros (``runs/top_route_26.rst``), in windows that the
engine's own sampled DRC had not drawn. Two engine layouts were made for
it:

=========  =============================================  ==================
commit     change                                         engine DRC
=========  =============================================  ==================
2d7f6ec    the 592 M4 pads raised to 0.120 um             M4.AUX.3, 16 bends
63e92fd    the 512 M4 supply pin shapes of the macros     passes
           drawn as grid metal, 0.096 um high
=========  =============================================  ==================

In the engine's own sign-off the macros, which have no layout, are drawn
as their LEF pins, so the raised pads bent those pins. With the pins drawn
as grid metal the pads merge into pin-long strips in the engine's view and
in the top's, where the engine's GDS carries no macro pins. A run of the
M4.W.3 rule alone on the GDS of commit 2d7f6ec had shown no marker, since
that GDS lacks the pins too, and was not a sign-off.

The engine of commit 63e92fd was then signed off whole
(``signoff run signoff/tlstx_engine.toml -j 4 --record``, 52 minutes,
``build/signoff/tlstx_engine``), beside top run 28.

2. Result
---------

The run passed::

    SIGNOFF PASS tlstx_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The figures below are beside those of engine_signoff_05.

=============================  ==============  ==============
figure                         run 06          run 05
=============================  ==============  ==============
setup slack, SS                +18.0 ps        +17.6 ps
hold slack, FF                 +8.1 ps         +12.0 ps
cell area                      14,410 um2      14,337 um2
wire length                    617,124 um      614,765 um
power, top's workload          97.9 mW         96.2 mW
static drop                    0.41%           0.40%
DRC                            60 of 300       60 of 300
                               windows pass    windows pass
=============================  ==============  ==============

The mutant check passed with five survivors in its draw (two of all kinds,
three of control logic): ``aes_ring.sv`` line 235, ``sram_sp_256x128.sv``
line 14, ``park_buf.sv`` line 377, ``ghash_fold.sv`` line 220 and
``seg_ctrl.sv`` line 225. The specification, section 12, gives for each the
reason that no test at the top's ports can tell it from the design. Each
was also applied to a scratch copy of the RTL, and all twelve bench runs
passed on every such copy. Two survivors of earlier draws
(``sram_2p_64x64.sv`` line 15 and ``park_buf.sv`` line 322) make existing
runs fail when applied the same way.

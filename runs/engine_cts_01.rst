.. ==========================================================================
.. engine_cts_01.rst  Engine clock tree and the context clock gates
.. ==========================================================================

Engine clock tree 01: context clock gates
=========================================

1. Run
------

The placed engine (commit a4ee2ad with the flow's working tree) was given its
own tree of BUFx12f_ASAP7_75t_R with a BUFx16f root, clock wires estimated as
M5 and a skew bound of 15 ps. The macros' clock pins were taken off the clock
net for the build and hung on the register tree afterwards. The constraints
were then read again, so that port delays count from the tree's mean arrival,
and setup and hold were repaired at SS and FF with a hold margin of 10 ps.

2. Result
---------

After repair the slow corner still missed by 64.5 ps. Every failing end was
the enable of one of the ten context clock gates, reached from ``ctx_valid``::

    Startpoint: ctx_valid (input port clocked by clk)
    Endpoint: u_seg_ctrl.context_bank[0].beat_gate[3].u_clock_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
      324.5  324.5   clock network delay (propagated)
      339.0  663.5 ^ input external delay
                     ...
      154.1  832.1   clock network delay (propagated)
      -67.0  745.1   library setup time
                     -64.5   slack (VIOLATED)

The tree builder reported the cause as ``clk reaches a clock gate or divider
164.3 ps before its last register``.

3. Cause and fix
----------------

Each gate drives a 128-bit beat of a context bank, so the tree below it is
three buffers deep and its clock arrives about 170 ps before the registers'
mean. The input budget of 339 ps counts from that mean, which leaves about
80 ps for the port buffer and the enable's AND gates, against 146 ps taken.
The flow barred every ICG cell, so the tree builder could neither copy nor
size the gates. With the ICG cells freed it copied them (45 copies) but sized
them to ICGx2p67DC, whose enable setup is 117 ps against 67, and the miss
grew. With only the DC gates barred, it made 34 copies of ICGx1 to ICGx5,
each driving few enough registers to sit one level above them, and the gap
fell to 150 ps. Repair on global routes then closed the rest.

4. Before and after
-------------------

The table gives the slack after the tree's repair, by placement estimates.

=============================  ===========  =============  ===============
Figure                         Gates fixed  Gates free     DC gates barred
=============================  ===========  =============  ===============
WNS at SS (ps)                 -64.5        -71.9          -12.8
TNS at SS (ps)                 -439.0       -785.0         -84.7
Hold WNS at FF (ps)            +10.0        +9.6           +10.0
Gate copies                    0            45             34
Gate clock ahead of mean (ps)  170          132            150
Cell area (um2)                14,138.5     14,194.9       14,181.4
=============================  ===========  =============  ===============

5. Not checked
--------------

These are placement estimates with the clock wires taken as M5. The copied
gates are proved by sign-off's equivalence check (engine_signoff_01).

# TLSTX

TLSTX is the TLS 1.3 transmit engine of one 200 Gb/s DPU port. It encrypts
record payload with AES-GCM (AES-128 or AES-256) while the record's TCP
segments are sprayed over four segment engines, folds each segment's
ciphertext into a GHASH partial, and returns each record's tag once the last
of its segments has been hashed. It is built in ASAP7 at 1.475 GHz (678 ps at
SS, 0.63 V, 100 C) as two levels: `tlstx_engine`, hardened once and placed four
times, and `tlstx_top`, which holds the combiner, the session and key-power
tables, dispatch, APB and MBIST.

![Placed top level, cell density](runs/top_placed.png)

The four engines stand stacked on the east; the west column holds the
sixteen SRAMs in three lanes stacked from both edges, the keep-out, the top
logic between the RAM stacks and a corridor beside the engines, with each
engine's interface stages beside its pins (top run 36). The routed engine
is shown in [runs/engine_routed.png](runs/engine_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

RTL freeze is declared on the RTL of commit 26d9716, unchanged since; the
outline figures it fixes are in the specification, section 10.6. The
engine is signed off on its own (`SIGNOFF PASS tlstx_engine`,
`engine_signoff_08`, commit 2e11e81). The top level is routed to a GDS and
its last recorded whole sign-off run is `top_signoff_36` (commit
b3ed83c): `SIGNOFF FAIL tlstx_top: 24 passed; failed: crossings, electrical; open: ir, slack, clocks`. The crossings failure is the 64 engine scan inputs, now listed in
`signoff/tlstx_top.toml` (a crossings-only run then passes); the
electrical failure is one pin's slew (357.6 ps against 320 ps). Setup at
SS, port skew, that slew and the static drop on VSS miss, and each stands
in [signoff/pending](signoff/pending), so the
design as a whole is not signed off. Top run 36 sets the engines' and the
error stages' clocks apart from the tree to a lead before the registers'
mean, leaves the scan ports' setup to shift mode and keeps cells 1 um from
the keep-out ([runs/top_route_36.rst](runs/top_route_36.rst)). Against
run 33, setup at SS went from -215.5 to -124.4 ps, TT and the outputs now
meet setup, the port skew went from 127.8 to 34.1 ps at SS (43.4 ps at FF),
and the drop from 2.03% on VDD and 2.09% on VSS to 1.82% and 1.93%. The
top's causes and trials are in
[runs/top_route_27.rst](runs/top_route_27.rst),
[runs/top_route_28.rst](runs/top_route_28.rst),
[runs/top_route_32.rst](runs/top_route_32.rst),
[runs/top_route_33.rst](runs/top_route_33.rst),
[runs/top_route_34.rst](runs/top_route_34.rst),
[runs/top_route_35.rst](runs/top_route_35.rst) and
[runs/top_route_36.rst](runs/top_route_36.rst). The figures below come from
the runs named in the table, each recorded in [runs/](runs/) with the
commit it started from (runs made on a working tree name the commit that
then took in that tree).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, four engines, AES-256, 1 KB segments | at least 188.5 Gb/s | 214.2 Gb/s | bench `test=workload` | 26d9716 |
| Latency, pt beat to ct beat, keystream ready | at most 8 cycles | 4 cycles | bench, every run | 26d9716 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS | `engine_signoff_08` | 2e11e81 |
| Engine synthesized cells | at most 144,000 (plan 72,000) | 80,578 | `engine_signoff_08` | 2e11e81 |
| Engine setup / hold slack, extracted | at least 0 | +18.0 ps (SS) / +8.2 ps (FF) | `engine_signoff_08` | 2e11e81 |
| Engine static IR drop at peak workload | at most 0.5% | 0.41% VDD, 0.49% VSS ([map](runs/engine_ir_vdd.png) of `engine_signoff_03`) | `engine_signoff_08` | 2e11e81 |
| Engine clock-pin slew at TT | at most 60 ps | 33.4 ps | `engine_signoff_02` | 287f53b |
| Engine placed WNS at SS | at least -34 ps | +9.3 ps | `engine_place_06` | 8769e76 |
| Top synthesized cells | at most 58,000 (plan 29,000) | 56,160 | `top_signoff_36` | b3ed83c |
| Top placed WNS at SS | at least -34 ps | -53.9 ps (open) | `top_route_36` | b3ed83c |
| Top setup / hold slack, extracted | at least 0 | -124.4 ps (SS), +45.1 ps (TT) / +1.6 ps (setup open) | `top_signoff_36` | b3ed83c |
| Top and engines flat, setup / hold | at least 0 | -124.3 ps (SS) / +1.5 ps (FF) (setup open) | `make flat-timing` on `top_signoff_36` | b3ed83c |
| Top routing | no router violations | passes sign-off; the router reports 18 between the engines' abstracts | `top_signoff_36` | b3ed83c |
| Top LVS | no fault | passes | `top_signoff_36` | b3ed83c |
| Top DRC, 343 of 1,711 windows | no marker beyond a stock block's | passes | `top_signoff_36` | b3ed83c |
| Top static IR drop at peak workload | at most 1.9% | 1.82% VDD, 1.93% VSS ([map](runs/top_ir_vss.png)) (VSS open) | `top_signoff_36` | b3ed83c |
| Top port-register skew | at most 33.9 ps | 34.1 ps at SS, 41.0 ps at TT, 43.4 ps at FF, 4 of 461 registers (open) | `top_signoff_36` | b3ed83c |
| SLVT share of cells | at most 32% | engine 3.2%, top 11.9% | `engine_place_06`, `top_route_36` | b3ed83c |
| Line / branch coverage | at least 90% | engine 100% / 99.8%, top 99.9% / 99.8% | sign-off coverage | 4d3dc72 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 28 / 17, top 29 / 19 | sign-off mutants in CI | 804cf64 |

Closed: both levels' bench, coverage and mutants (the survivors left in
each draw are shown in the specification, section 12, to be invisible at
the top's ports), the engine's whole sign-off, and at the top the checks
of lock, size, placement, structure, grid, equivalence, design, bench,
parasitics, RTL, corners, macros, coverage, LVS, power, gate-level
simulation, exceptions, constraints, SDC, routing, mutants, DRC, levels and
goals on the routed layout of run 36d (`top_signoff_36`). Setup at TT and
FF, output setup and hold at every corner now pass there. The project's
own checks are written and seen to fail on bad inputs: both routed
netlists are proven equal to the RTL, a shift through every chain passes
on both routed levels (16 engine chains, 72 at the top), every scan input
of the routed top reaches only scan-select pins, and the flat timing of
the top with its four engines runs on the sign-off runs' netlists and
parasitics (-124.3 ps of setup at SS; FF and hold met). A clean clone of
commit 6817a8f ran `.ci/run` in 55 minutes (18 passed, 0 failed), and the
last landing's CI passed in 78 minutes; CI has not yet run on this
commit. Open: the top's setup at SS, spread over the dispatcher, the
combiner, the part and context feeds and the port paths; the port skew,
where sign-off's extraction reads the error stages' branch of the tree
28 ps later than the flow's; one pin's slew; and the static drop on VSS at
a clock buffer beside the keep-out's south-west corner
([runs/top_route_36.rst](runs/top_route_36.rst)). Each open item stands in
[signoff/pending](signoff/pending) with its figure.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench and mutant checks at
both levels, the reference model's vectors, the four-state reset check, the
engine from synthesis to its routed layout with the slack and routing checks
on it, the top level from synthesis to its routed layout and GDS with the
slack and routing checks on it, the equivalence of both routed netlists
with the RTL, a shift through every chain of both routed levels, a walk of
every scan input of the routed top to the scan-select pins it reaches, the early
sign-off of each placed level, the floorplan and scan check and the
self-tests of the own checks, and prints a pass count. `.ci/run` calls it.
`make signoff` rebuilds every level and runs the whole sign-off and the own
checks (outside CI). `make model` runs the Murphi models (outside CI), `make help` lists the rest.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. OpenROAD-flow-scripts, Verilator, Yosys,
KLayout and rumur (for `make model`) are the open tools it uses.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | top-level testbench, its reference model and the macro models |
| `model/` | Python reference model and the Murphi models |
| `tests/cases/` | published AES and GCM vectors, typed in |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, grid, pins, scan, clock and repair scripts of each level |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
| `scripts/` | floorplan check, CI step runner, flat timing, scan shift bench, drop and congestion maps, netlist counts, clock arrival and channel reports |

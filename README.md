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
engine's interface stages beside its pins (top run 26). The routed engine
is shown in [runs/engine_routed.png](runs/engine_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

RTL freeze has not been declared. The engine is signed off on its own
(`SIGNOFF PASS tlstx_engine`, `engine_signoff_05`). The top level is routed
to a GDS that passes sign-off's routing and LVS checks, but its clock tree
is stretched by routing, so setup, clock slew and port skew fail, and the
static drop beside the keep-out and at the engines' supply pins is over its
share. The design as a whole is therefore not signed off. The top's history and causes are in
[runs/top_route_15.rst](runs/top_route_15.rst),
[runs/top_route_19.rst](runs/top_route_19.rst),
[runs/top_route_22.rst](runs/top_route_22.rst) and
[runs/top_route_26.rst](runs/top_route_26.rst). The figures below come from
the runs named in the table, each recorded in [runs/](runs/) with the
commit it started from (runs made on a working tree name the commit that
then took in that tree).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, four engines, AES-256, 1 KB segments | at least 188.5 Gb/s | 214.2 Gb/s | bench `test=workload` | 26d9716 |
| Latency, pt beat to ct beat, keystream ready | at most 8 cycles | 4 cycles | bench, every run | 26d9716 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS | `engine_signoff_05` | 552187d |
| Engine synthesized cells | at most 144,000 (plan 72,000) | 80,578 | `engine_signoff_05` | 552187d |
| Engine setup / hold slack, extracted | at least 0 | +17.6 ps (SS) / +12.0 ps (FF) | `engine_signoff_05` | 552187d |
| Engine static IR drop at peak workload | at most 0.5% | 0.396% ([map](runs/engine_ir_vdd.png)) | `engine_signoff_03` | 287f53b |
| Engine clock-pin slew at TT | at most 60 ps | 33.4 ps | `engine_signoff_02` | 287f53b |
| Engine placed WNS at SS | at least -34 ps | +9.3 ps | `engine_place_06` | 8769e76 |
| Top synthesized cells | at most 58,000 (plan 29,000) | 55,992 | top synthesis | 26d9716 |
| Top placed WNS at SS | at least -34 ps | -100.5 ps (open) | `top_route_26` | f2e6940 |
| Top setup / hold slack, extracted | at least 0 | -213.8 ps (SS) / +0.2 ps (open) | `top_signoff_26` | f2e6940 |
| Top and engines flat, setup / hold | at least 0 | -218.5 ps (SS) / -0.6 ps (FF) (open) | `make flat-timing` on `top_signoff_26` | f2e6940 |
| Top routing | no router violations | passes sign-off; the router reports 18 between the engines' abstracts | `top_signoff_26` | f2e6940 |
| Top LVS | no fault | passes | `top_signoff_26` | f2e6940 |
| Top DRC, 343 of 1,711 windows | no marker beyond a stock block's | M4.W.3, 137 markers inside engine copies (open) | `top_signoff_26`, DRC alone | f2e6940 |
| Top static IR drop at peak workload | at most 1.9% | 2.37% VDD, 2.24% VSS ([map](runs/top_ir_vdd.png)) (open) | `top_signoff_26` | f2e6940 |
| Top port-register skew at SS | at most 33.9 ps | 135.4 ps (open) | `top_signoff_26` | f2e6940 |
| SLVT share of cells | at most 32% | engine 3.2%, top 12.2% | `engine_place_06`, `top_route_26` | f2e6940 |
| Line / branch coverage | at least 90% | engine 100% / 99.8%, top 99.9% / 99.8% | sign-off coverage | 4d3dc72 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 28 / 17, top 29 / 19 | sign-off mutants in CI | 538c4c0 |

Closed: both levels' bench, coverage and mutants, the engine's whole
sign-off, and at the top the checks of structure, equivalence, crossings,
grid, placement, macros, power, corners, parasitics, SDC, constraints,
exceptions, routing and LVS on the routed layout of run 26, and its levels
check against the engine's run.
The project's own checks are written and seen to fail on bad inputs: both
routed netlists are proven equal to the RTL, a shift through every chain
passes on both routed levels (16 engine chains, 72 at the top), and the
flat timing of the top with its four engines runs on the sign-off runs'
netlists and parasitics. Open: the top's clock tree and with it setup
slack, clock slew and port skew, the drop beside the keep-out and at the
engines' supply pins, the flat timing's misses, one DRC rule (M4.W.3, 137
markers on the engine's M4-M5 grid vias over its FIFO macros, in windows
that the engine's own sampled DRC drew in neither of two draws, so the
engine's sign-off passed on samples that missed them) and RTL freeze. Each open item stands in
[signoff/pending](signoff/pending) with its figure.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench and mutant checks at
both levels, the reference model's vectors, the four-state reset check, the
engine from synthesis to its routed layout with the slack and routing checks
on it, the top level from synthesis to its routed layout and GDS with the
slack and routing checks on it, the equivalence of both routed netlists
with the RTL, a shift through every chain of both routed levels, the early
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
| `scripts/` | floorplan check, CI step runner, flat timing, scan shift bench, drop and congestion maps, netlist counts |

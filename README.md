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
engine's interface stages beside its pins (top run 37d). The routed engine
is shown in [runs/engine_routed.png](runs/engine_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL of commit 6ad99ec mends six faults against the interface
specification (park buffer release order and entries, segments accepted
before a slot's next record, the record identity in the combiner, the BIST
start check and core_in_reset after presetn), each with a bench case that
fails on the RTL before it. Both levels were laid out again from it, with
no ECO script or patch, and the figures below come from those layouts.

The engine is signed off (`SIGNOFF PASS tlstx_engine`, `engine_signoff_09`).
The top level's whole sign-off run `top_signoff_37` on top run 37d ended
`SIGNOFF FAIL tlstx_top: 23 passed; failed: crossings, ir, clocks,
electrical, levels; open: slack`. Of those, port skew, slew and the drop on
VSS now pass and failed only on their stale pending rows, which are gone;
the crossings of the pclk reset synchronizers' test bypass are now listed
in `signoff/tlstx_top.toml`; and levels ran before the engine's run had
ended. A run of levels, crossings, power, ir, clocks and electrical alone
on the same layout afterwards (`top37_recheck`), with the engine's run in
place and the pending rows removed, passed all six, the drop now with the
engines' own power counted (564.1 mW in all). Setup at SS
(-116.0 ps) is the one sign-off item open, and it stands in
[signoff/pending](signoff/pending) with the project's own misses, so the
design as a whole is not signed off. The causes and runs are in
[runs/top_route_37.rst](runs/top_route_37.rst), and earlier top runs in
[runs/top_route_36.rst](runs/top_route_36.rst) and the records before it.
Each figure names its run, recorded in [runs/](runs/) with the commit it
started from (runs made on a working tree name the commit that then took in
that tree).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, four engines, AES-256, random payload, 1 KB segments | at least 188.5 Gb/s | 214.2 Gb/s | bench `test=workload` in `top_signoff_37` | 6afacae |
| Latency, pt beat to ct beat, keystream ready | at most 8 cycles | 4 cycles | bench, every run | 6afacae |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS | `engine_signoff_09` | 6ad99ec |
| Engine synthesized cells | at most 144,000 (plan 72,000) | 80,923 | `engine_signoff_09` | 6ad99ec |
| Engine setup / hold slack, extracted | at least 0 | +18.9 ps / +11.5 ps | `engine_signoff_09` | 6ad99ec |
| Engine static IR drop, full-rate window (2424 to 6491 ns) | at most 0.5% | 0.476% VDD, 0.451% VSS ([map](runs/engine_ir_vdd.png)) | `engine_signoff_09` | 6ad99ec |
| Engine clock-pin slew at TT | at most 60 ps | passes (clocks check) | `engine_signoff_09` | 6ad99ec |
| Top synthesized cells | at most 58,000 (plan 29,000) | 55,111 | `top_signoff_37` | 6afacae |
| Top placed WNS at SS, clk group | at least -34 ps | -96.6 ps (open) | `top_route_37d` | 6afacae |
| Top setup / hold slack, extracted | at least 0 | -116.0 ps (SS), +22.3 ps (TT), +77.4 ps (FF) / +6.2 ps (setup open) | `top_signoff_37` | 6afacae |
| Top and engines flat, setup / hold | at least 0 | -109.1 ps (SS) / +6.2 ps (FF) (setup open) | `make flat-timing` on `top_signoff_37` | 6afacae |
| Top routing | no router violations | passes sign-off; the router reports 18 between the engines' abstracts | `top_signoff_37` | 6afacae |
| Top LVS | no fault | passes | `top_signoff_37` | 6afacae |
| Top DRC, 343 of 1,711 windows | no marker beyond a stock block's | passes | `top_signoff_37` | 6afacae |
| Top static IR drop, full-rate window | at most 1.9% | 1.82% VDD, 1.77% VSS ([map](runs/top_ir_vdd.png)) | `top37_recheck` | 6afacae |
| Top port-register skew | at most 33.9 ps | 23.2 ps at SS, 17.2 ps at TT, 22.2 ps at FF | `top_signoff_37` | 6afacae |
| SLVT share of cells, placed / final | at most 32% | engine 3.4% / 4.9%, top 11.3% / 15.7% | `make floorplan-check` on runs 09 and 37d | 6afacae |
| Channels between hard objects | at most 12 um | engine 30.00 um, top 27.86 um (open) | `make floorplan-check` on runs 09 and 37d | 6afacae |
| Line / branch coverage | at least 90% | passes at both levels | `engine_signoff_09`, `top_signoff_37` | 6afacae |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | pass at both levels | `engine_signoff_09`, `top_signoff_37` | 6afacae |

Power and drop are taken over the workload run's full-rate span, 2424 to
6491 ns, which the run prints and `make workload-window` holds each
level's window to.

Closed: the engine's whole sign-off, and at the top every check but setup
at SS: lock, size, placement, structure, grid, design, equivalence, bench,
coverage, mutants, RTL, gate-level simulation, corners, parasitics, macros,
power, drop, clocks, electrical, exceptions, constraints, SDC, routing,
LVS and DRC. The project's own checks pass on both routed levels: both
netlists are proven equal to the RTL, a shift through every chain passes
(16 engine chains, 72 at the top), every scan input of the routed top
reaches only scan-select pins, the four-state reset check passes, and the
Murphi models pass (`make model`, 14 cases). Open: setup at SS at the top,
spread over the descriptor ports, whose registers carry up to six hold
buffers for the fast corner, and the path from `rst_n` through the test
bypass of the pclk reset synchronizer (-75.0 ps; functional mode holds
`test_mode` at 0, so the path carries no transfer there); the flat timing
at SS (-109.1 ps); the channels of both floorplans (the engine's 30 um
band between its park RAMs, the top's 27.86 um corridor beside the engines
and 24.09 um from the keep-out's halo to engine 1), listed as misses of
the floorplan check; and the router's 18 spacing markers between the
abutting engines' abstracts. A clean clone of commit 4f6877d (the same
files as this commit but for the README and run records) ran `.ci/run` in
58 minutes: 23 passed, 0 failed, its top flow reproducing run 37d's final
report.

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
sign-off of each placed level, the floorplan and scan check of the placed
and final layouts, the power window against the workload's full-rate span
and the self-tests of the own checks, and prints a pass count. `.ci/run` calls it.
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
| `scripts/` | floorplan check, power window check, CI step runner, flat timing, scan shift bench, drop and congestion maps, netlist counts, clock arrival and channel reports |

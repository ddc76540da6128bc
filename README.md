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
engine's interface stages beside its pins (top run 38e). The dark pocket in
the west lane, between two RAMs and beside the pins of a third, takes cells
only up to 40%. The routed engine
is shown in [runs/engine_routed.png](runs/engine_routed.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

Each opening of a record slot takes the slot's own next identity, and the
combiner keeps the slot and identity of every segment that still owes a
HASH or REJECT, so an OPEN waits only for old messages of its own slot
(specification section 4.3, interface section 7 rule 8). The bench's
`open_wait` test, run after `test=rekey`, holds one engine's plaintext while
other slots are reopened and reuses a slot during a long segment. The RTL
is that of commit 4b856e5, and the figures below come from its layouts:
engine run 09 and top run 38e.

The engine is signed off (`SIGNOFF PASS tlstx_engine`, `engine_signoff_10`).
The top level's whole sign-off run `top_signoff_38` ended `SIGNOFF OPEN
tlstx_top (not signed off): 28 passed; open: slack`. Setup at SS (-97.6 ps)
is the one sign-off item open, and it stands in
[signoff/pending](signoff/pending) with the project's own misses, so the
design as a whole is not signed off. The top's runs are recorded in
[runs/top_route_38.rst](runs/top_route_38.rst), and earlier ones in the
records before it. Each figure names its run, recorded in [runs/](runs/)
with the commit it started from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, four engines, AES-256, random payload, 1 KB segments | at least 188.5 Gb/s | 214.2 Gb/s | bench `test=workload` in `top_signoff_38` | fd48c03 |
| Latency, pt beat to ct beat, keystream ready | at most 8 cycles | 4 cycles | bench, every run | fd48c03 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS | `engine_signoff_10` | 761a1a8 |
| Engine synthesized cells | at most 144,000 (plan 72,000) | 80,923 | `engine_signoff_10` | 761a1a8 |
| Engine setup / hold slack, extracted | at least 0 | +18.9 ps / +11.5 ps | `engine_signoff_10` | 761a1a8 |
| Engine static IR drop, full-rate window (2424 to 6491 ns) | at most 0.5% | 0.476% VDD, 0.451% VSS ([map](runs/engine_ir_vdd.png)) | `engine_signoff_10` | 761a1a8 |
| Engine clock-pin slew at TT | at most 60 ps | passes (clocks check) | `engine_signoff_10` | 761a1a8 |
| Top synthesized cells | at most 58,000 (plan 29,000) | 57,615 | `top_signoff_38` | fd48c03 |
| Top placed WNS at SS, clk group | at least -34 ps | +1.3 ps | `top_route_38e` | fd48c03 |
| Top setup / hold slack, extracted | at least 0 | -97.6 ps (SS), +25.3 ps (TT), +76.7 ps (FF) / +2.9 ps (setup open) | `top_signoff_38` | fd48c03 |
| Top and engines flat, setup / hold | at least 0 | -106.4 ps (SS) / -15.2 ps (FF, rd_ready output against an engine register as reference) (open) | `make flat-timing` on `top_signoff_38` | fd48c03 |
| Top routing | no router violations | passes sign-off; the router reports 18 between the engines' abstracts | `top_signoff_38` | fd48c03 |
| Top LVS | no fault | passes | `top_signoff_38` | fd48c03 |
| Top DRC, 343 of 1,711 windows | no marker beyond a stock block's | passes | `top_signoff_38` | fd48c03 |
| Top static IR drop, full-rate window | at most 1.9% | 1.89% VDD, 1.57% VSS ([map](runs/top_ir_vdd.png)) | `top_signoff_38` | fd48c03 |
| Top port-register skew | at most 33.9 ps | 33.0 ps at SS, 28.5 ps at TT, 25.0 ps at FF | `top_clocks_38` (clocks and electrical alone, -v, on run 38e) | fd48c03 |
| SLVT share of cells, placed / final | at most 32% | engine 3.4% / 4.9%, top 11.7% / 14.9% | `make floorplan-check` on runs 09 and 38e | fd48c03 |
| Channels between hard objects | at most 12 um | engine 30.00 um, top 27.86 um (open) | `make floorplan-check` on runs 09 and 38e | fd48c03 |
| Line / branch coverage | at least 90% | passes at both levels | `engine_signoff_10`, `top_signoff_38` | fd48c03 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | pass at both levels | `engine_signoff_10`, `top_signoff_38` | fd48c03 |
Power and drop are taken over the workload run's full-rate span, 2424 to
6491 ns, which the run prints and `make workload-window` holds each
level's window to.

Closed: the engine's whole sign-off, and at the top every check but setup
at SS: lock, size, placement, structure, grid, design, equivalence, bench,
coverage, mutants, RTL, gate-level simulation, corners, parasitics, macros,
power, drop, clocks, electrical, exceptions, constraints, SDC, crossings,
routing, LVS, DRC and levels. The project's own checks pass on both routed
levels: both netlists are proven equal to the RTL, a shift through every
chain passes (16 engine chains, 72 at the top), every scan input of the
routed top reaches only scan-select pins, the four-state reset check
passes, the power windows lie inside the workload's full-rate span, and the
Murphi models pass (`make model`, 15 cases). Open: setup at SS at the top
(-97.6 ps), worst on the descriptor ports, whose registers carry hold
buffers for the fast corner, then in the combiner's accumulate step and on
the path from `rst_n` through the test bypass of the pclk reset
synchronizer (-73.1 ps; functional mode holds `test_mode` at 0, so the path
carries no transfer there); the flat timing (-106.4 ps setup at SS, and
-15.2 ps hold at FF on the `rd_ready` output, whose port budget counts from
the register at the mean clock arrival, an engine register once the netlist
is flat); the channels of both floorplans (the engine's 30 um band between
its park RAMs, the top's 27.86 um corridor beside the engines and 24.09 um
from the keep-out's halo to engine 1), listed as misses of the floorplan
check; and the router's 18 spacing markers between the abutting engines'
abstracts. Weaknesses that no check covers: a leaked entry of the
combiner's table would only show as an OPEN of that slot waiting (the
assertions catch an entry missing at a HASH or REJECT and a count above
44); the bench's open-wait phases run at fixed timing, and their random
phase favours one slot so that it catches the shared-era fault.
A clean clone of commit 397973b (the same files as this commit but for the
README) ran `.ci/run` with an empty HOME in 41 minutes: 23 passed, 0 failed,
its top route check giving top_signoff_38's setup figure at SS again (-97.6
ps, 2,613 of 31,362 endpoints).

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

# TLSTX

TLSTX is the TLS 1.3 transmit engine of one 200 Gb/s DPU port. It encrypts
record payload with AES-GCM (AES-128 or AES-256) while the record's TCP
segments are sprayed over four segment engines, folds each segment's
ciphertext into a GHASH partial, and returns each record's tag once the last
of its segments has been hashed. It is built in ASAP7 at 1.475 GHz (678 ps at
SS, 0.63 V, 100 C) as two levels: `tlstx_engine`, hardened once and placed four
times, and `tlstx_top`, which holds the combiner, the session and key-power
tables, dispatch, APB and MBIST.

![Placed top level](runs/top_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

RTL freeze has not been declared. The design is not signed off. The figures
below come from the runs named in the table, on the commit given there (runs
made on a working tree name the commit it started from), and are listed with
their records in [runs/](runs/).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, four engines, AES-256, 1 KB segments | at least 188.5 Gb/s | 214.3 Gb/s | bench `test=workload` | 9cfba6a |
| Latency, pt beat to ct beat, keystream ready | at most 8 cycles | 4 cycles | bench, every run | 9cfba6a |
| Engine synthesized cells | at most 144,000 (plan 72,000) | 80,578 | engine sign-off | 8769e76 |
| Top synthesized cells | at most 58,000 (plan 29,000) | 38,809 | top placement | 9cfba6a |
| Engine placed WNS at SS | at least -34 ps | +9.3 ps | `engine_place_06` | 8769e76 |
| Engine routed setup / hold slack | at least 0 | +17.2 ps (SS) / +3.9 ps (FF) | engine sign-off | 8769e76 |
| Top placed WNS at SS | at least -34 ps | -459 ps (open) | `top_place` | 9cfba6a |
| Engine static IR drop at peak workload | at most 0.5% | 2.32% (open) | engine sign-off | 8769e76 |
| Top static IR drop | at most 1.9% | not run | | |
| SLVT share of cells | at most 32% | engine 3.2%, top 26.8% | placements | 8769e76 |
| Engine line and branch coverage | at least 90% | 100% / 99.8% | engine sign-off | 8769e76 |
| Engine mutants caught (all / control) | 26 of 30 / 14 of 20 | 90% / 75% | engine sign-off | 8769e76 |

Closed so far: the bench passes at both levels, the engine routes with no
router violation and passes DRC, LVS, equivalence, gate-level simulation and
slack at every corner. Open: the engine's IR drop, clock-pin slew and two
structural items, the top's placed timing, and everything of the top past
placement. Each open item stands in [signoff/pending](signoff/pending) or
[tb/pending](tb/pending) with its figure.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design and bench checks at both
levels, the reference model's vectors, the layout flow of both levels at full
size as far as it goes, the early sign-off of each placed level and the
floorplan and scan check, and prints a pass count. `.ci/run` calls it.
`make model` runs the Murphi models (outside CI), `make help` lists the rest.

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
| `scripts/` | floorplan check and the CI step runner |

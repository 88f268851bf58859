# Keighley-RXB: NIC ejection-port receive buffer

RXB is the receive buffer behind each network port of the NIC. Flits of 256
bits arrive from the router under credit flow control over 32 virtual
channels, are reassembled into packets in a shared pool of 1,024 slots (eight
256x128 SRAMs in four banks, chained through two 128x64 link memories), and
leave by packet through 64 virtual output queues (4 classes x 16 source-group
buckets) under deficit-weighted round robin, onto a 256-bit valid/ready host
stream. A per-class occupancy average drives back-off levels to the injection
unit and can hold back credits. AXI4-Lite registers hold the settings and
counters. The block is one flat level, `rxb`, on ASAP7 with the metal stack
cut to M7. Release 1.1 added credit loans from a shared reserve of 28
credits, by a functional ECO on release 1.0's routed database. Release 2.0
implements release 1.1's function as a new layout in an outline 14%
smaller. Release 3.0 clocks release 2.0's function at 1.2 GHz, in release
2.0's outline and pins, as a drop-in replacement with one change at the
ports: the AXI4-Lite read data comes one clk_cfg cycle later (RXB Receive
Buffer Interface, section 9.1). Release 3.1, the current one, is release
3.0's function, RTL, clocks, constraints, outline and pins, laid out again
and signed off at a release, and it supersedes release 3.0.

![Floorplan of the routed rxb of release 3.1: pool SRAMs in the north row, logic band in the south, units shaded, clock trunk from the southwest corner](doc/images/rxb3_layout.png)

The picture shows release 3.1's routed run 34 (commit f9aaf22), drawn by
`flow/picture.py` (`make rxb3-picture`): the ten SRAMs, the cells shaded by
unit, the clock trunk and the M7 straps. Flits enter from the router on the
west edge, the pool lies to the north and the host stream leaves on the east
edge. The pictures of releases 1.0, 1.1 and 2.0 are
`doc/images/rxb_layout.png`, `doc/images/rxb_eco1_layout.png` and
`doc/images/rxb2_layout.png`.

## Releases

Each release is one routed layout with its own sign-off configuration, and
is named by its commit. The repository carries no tags.

| Release | Commit | Configuration | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 83327e9 | `signoff/rxb.toml` | run 11 | SIGNOFF PASS, release run R2; whole run S8 with `--record` |
| 1.1 | 1bc08e0 | `signoff/rxb_eco1.toml` | run E1, ECO 1 on run 11 | SIGNOFF PASS, release run R3; whole run S7 with `--record` |
| 2.0 | 50739da | `signoff/rxb2.toml` | run 22 | SIGNOFF PASS, release run R4 on 50739da (30 checks, record 21 of 21); whole run S22 with `--record` |
| 3.0 | 846377f | `signoff/rxb3.toml` | run 33 | Superseded by release 3.1. Not signed off at a release: release run R6 SIGNOFF FAIL on the mutants bar (25 of 30 by the main bench, against 26), and the project's proof of the routed netlist INCONCLUSIVE (R7); whole run S33 with `--record` SIGNOFF PASS (29 checks) |
| 3.1 | 8b913dd | `signoff/rxb3.toml` | run 34 | SIGNOFF PASS, release run R16 on 8b913dd (30 checks, rebuilt 8 of 8, record 21 of 21, mutants 29 of 30 and 17 of 20 by the main bench), and before the fix of its constraint views' header release run R11 on 1aa9358 with the same figures; whole run S34 with `--record` SIGNOFF PASS (29 checks) |

Releases 1.0 to 2.0 and 3.1 are signed off. Release 3.1 holds release
3.0's sources (release 2.0's with `rxb3/rtl.patch`), constraints
(`constraints/rxb3/`), settings (`flow/rxb3.tcl`), floorplan and pins, with
two changes outside the RTL that close release 3.0's two misses: synthesis
leaves the 33 AXI4-Lite read data flip-flops without a clock gate, so that
no inferred gate stands behind the divider's clock gate and the routed
netlist proves EQUIVALENT to the RTL (RXB Receive Buffer Specification,
section 17.1), and the main bench gains a twelfth run (`rxb3/bench.patch`,
RXB Test Plan, section 11), by which it catches 29 of 30 mutants alone.
Release 3.0 stays rebuildable from its own commit 846377f, with its views
and picture there. Release 3.1's commit 8b913dd differs from 1aa9358 only
in documents, in the folder that the header of its two hand-off constraint
views names (`constraints/rxb3/`) and in the script that writes that header.

`make signoff` runs release 3.1's sign-off; `make signoff-2.0`, `make
signoff-1.1` and `make signoff-1.0` sign off the earlier releases. `make
signoff` from a clean checkout of de53c9f (run R17, release 3.1's commit
with R16's record), with an empty build folder and an empty HOME, rebuilt
run 34 to the same DEF and views, gave SIGNOFF PASS with 30 checks and the
record within its bounds (21 of 21), passed every project check and bad
case, the floorplan, drop and footprint checks, the failing cases of the
AXI4-Lite gate bench and the twelfth run, and proved the routed netlist
EQUIVALENT, exit 0 in 64 minutes (R12 on 1aa9358 did the same in 36).
`make signoff-1.1` from a clean checkout of 0467af8 (run R13), with an
empty build folder and an empty HOME, rebuilt ECO 1 and gave SIGNOFF PASS
with 31 checks and the record within its bounds (20 of 20), proved ECO 1's
routed netlist EQUIVALENT and passed every project check, exit 0 in 25
minutes, which release 3.0's run R10 had left without a verdict. `make
signoff-2.0` and then `make signoff-1.0` from a clean checkout of 667e3ba
(runs R14 and R15), after release 3.1's change to the synthesis script,
gave SIGNOFF PASS with 30 checks each and the record within its bounds,
and passed every project check and bad case, exit 0 in 27 and 23 minutes.

## Targets and results

The table gives each target of the specification against release 3.1 (the
whole sign-off run S34 on run 34, commit bcc7f5d, its release run R11 at
commit 1aa9358, and the project's own checks on run 34) and against release
3.0 (S33 on run 33, commit da53536), which it supersedes. All runs are in
`runs/runs.rst`; release 3.1's record is `runs/12_release31.rst`, release
3.0's `runs/11_release3.rst`.

| Target | Limit | Release 3.0 (S33, run 33) | Release 3.1 (S34 and R11, run 34) | Status |
|---|---|---|---|---|
| Clock | 1.2 GHz (3.0 and 3.1) at SS | 833 ps | 833 ps | met |
| Outline | release 2.0's die, 231.012 x 155.520 um | the same; abstract's outline and pins equal to release 2.0's | the same | met (own check for the pins) |
| Throughput in / out, host_ready high | 1,000 flits per kcycle | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Lock-step run, 2 and 3 VCs in strict turns | 1,000 flits per kcycle in and out | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Single-flit latency | at most 9 cycles | 8 | 8 | met |
| Setup, func, SS with OCV | slack >= 0 | +25.4 ps | +29.4 ps | met |
| Setup, shift, SS with OCV | slack >= 0 | +374.1 ps | +456.8 ps | met |
| Hold, func, SS / FF | slack >= 0 | +25.3 / +8.4 ps | +23.0 / +7.8 ps | met |
| Hold, shift, SS / FF | slack >= 0 | +19.5 / +8.4 ps | +23.0 / +7.8 ps | met |
| Reset bounds, rst_core_n to host_valid | 833 ps from the port | +109.8 ps | +68.2 ps | met |
| Clock skew per domain, with derates | at most 80 ps | clk_core 60.3, clk_cfg 50.8, scan_clk 62.7 ps | clk_core 68.6, clk_cfg 45.7, scan_clk 68.4 ps | met (own check) |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 287.6 / 290.1 ps | 294.8 / 279.1 ps | met (own check) |
| SLVT share of cells | at most 28% | 16.1% | 9.4% | met (own check) |
| Static IR drop per rail | at most 3% | 2.26% (VSS), 2.15% (VDD) | 2.27% (VSS), 2.16% (VDD) | met |
| GDS shapes above M7 | none | none | none | met (own check) |
| Grid share of M7 / M6 tracks | 30% / 20% | 28.6% / 16.8% | 28.6% / 16.8% | met (own check) |
| DRC | no class beyond a stock block's | 0 | 0 | met |
| Router violations | none | 0 | 0 | met |
| LVS | clean | pass | pass | met |
| Scan chain length | at most 1,500 flops | 1,092 to 1,094 | 1,092 to 1,094 | met (own check) |
| Cells | about 50,000 | 55,438 routed, 48,418 after synthesis | 54,988 routed, 47,487 after synthesis | met |
| Mutants, main bench alone (binds at a release) | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 (R6) | 29 of 30, 17 of 20 (R11) | met |
| Routed netlist against the RTL (the project's proof) | EQUIVALENT | INCONCLUSIVE (R7) | EQUIVALENT (`make rxb3-equiv-final`, 10.5 s) | met |

Power on the workload is 158.4 mW at TT in S34 (158.7 mW in S33), of which
127.6 mW is the SRAMs' given figures scaled with the clock, so it is an
estimate. The SRAM timing views are typical only, and paths through them
are estimates too. Coverage is 100% of lines and 99.76% of branches by the
main bench alone (R11). The synthesized, placed and routed netlists of run
34 each prove EQUIVALENT to the patched RTL, and S34's and R11's equiv and
rtl checks pass. The worst setup path at SS runs inside the register
file's counters, from `u_regs.counter_q[128]` to `counter_q[159]` (+29.4
ps), and the worst hold path at FF is a scan link in the queue manager
(+7.8 ps, 0.6 ps under release 3.0's, for the reason given in
`runs/12_release31.rst`, section 4); both are shown there.

## What is closed and what is open

Closed in release 3.1: release 3.0's layout rebuilt as run 34 at SIGNOFF
PASS in its whole run S34 and its release runs R11 and R16, with the
footprint check against release 2.0's abstract, every project check and bad
case on run 34, and the hand-off views in `views/rxb3/`; the mutants bar by
the main bench alone (29 of 30, 17 of 20), with the twelfth run and its
failing case on release 2.0's sources (`make rxb3-bench-case`); and the
project's proof of the synthesized, placed and routed netlists against the
RTL (EQUIVALENT), which CI runs again on the placed netlist. The pending
rows of release 3.0's two misses are gone. The figures above come from S34
at commit bcc7f5d, R11 at commit 1aa9358 and R16 at commit 8b913dd.

Open, and listed in the documents named:

- Hold at FF is +7.8 ps in S34, 0.6 ps under release 3.0's +8.4 ps, on a
  scan link with no cell between its flip-flops. The flow read the two
  layouts the other way round (+7.8 and +8.4 ps), and no ECO stage was run
  for it (`runs/12_release31.rst`, section 4).
- The mutant that remains of the thirty, the carry into bit 9 of the
  BANK_HOLDS counter, cannot be caught: a bank hold needs 768 slots full,
  and the block holds at most 764 flits. The twelfth run's averages reach
  at most 128 flits (RXB Test Plan, section 11.3).
- The allocator's assertion `freed_slot_was_used` fails at time 0 when the
  RTL starts from random register values, before the reset has passed the
  synchronizer. No sign-off check starts the RTL that way, and the RTL is
  frozen (RXB Test Plan, section 11.3).
- Strict turns over all 32 VCs lose 9 input cycles of 3,200 (3,191 flits
  in), because 32 borrowing VCs empty the reserve of 28. The function and
  the bench are release 1.1's, so this stays a listed miss for releases
  2.0, 3.0 and 3.1 (`signoff/pending`, row `strict_turns`; RXB Receive
  Buffer Specification, section 5.6; Test Plan, section 8).
- Release 1.0's bench keeps its failing `lockstep` run (`signoff/pending`,
  row `lockstep`); releases 1.1 and later fix it.
- The locked script `tb/run_bench.sh` builds at a time precision of 1 ps,
  at which the bench's clock runs at 0.834 ns, so its runs backpressure
  and resets fail at 833 ps on any RTL; the sign-off command runs the bench
  at 1 fs, where all pass (Test Plan, section 10.1).
- The plan's register after the bank mux (latency 9) was not built: the
  locked bench's credit model fixes the time from read to host stream, and
  every run failed with it. The latency stays at 8, within the limit.
- The AXI4-Lite read path was given one more clk_cfg cycle on a margin
  that the run record shows was too large; the restructured path would
  likely have met (`runs/11_release3.rst`, section 3). The RTL stays
  frozen, so release 3.1 keeps the later read data.
- The drop before routing is the project's estimate (`make
  rxb3-ir-estimate`), since sign-off's drop check stops on a placed layout
  with no routed net. It read 2.55% and 1.84% on run 34's placement; S34
  read 2.16% and 2.27% on the routed layout.
- The timing models give host_valid and in_credit combinational arcs from
  rst_core_n, and the AXI4-Lite ready and valid outputs arcs from
  rst_cfg_n, and relate the AXI4-Lite ports to clk_core, the only clock
  input, so a top level must time them as two-cycle paths (RXB Receive
  Buffer Integration Notes, sections 9, 12 and 13).
- The GDS, netlists and SPEF of the hand-off are built by `make
  rxb3-handoff` and not committed; the committed views are the abstract,
  the timing models, the constraints, the pin table and the layer report.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: release 3.1's bench, coverage, mutants, flow through placement, the proof of the placed netlist against the RTL, early sign-off run, floorplan and footprint checks, the failing cases of its AXI4-Lite gate bench and of its twelfth run, and the benches of releases 1.0, 1.1 and 2.0 |
| `make` | Release 3.1 through placement and the floorplan check |
| `make rxb3-gds` | Release 3.1's clock tree, routing and GDS |
| `make rxb3-TARGET` | Any target below on release 3.1, in `build/rxb3` |
| `make rxb3-equiv-synth`, `make rxb3-equiv-placed`, `make rxb3-equiv-final` | The proof of release 3.1's synthesized, placed and routed netlist against its patched RTL |
| `make rxb3-baseline` | Release 2.0's sources and settings at 833 ps through placement, in `build/rxb3/baseline` (run 30) |
| `make signoff` | Release 3.1 to GDS and its views, its whole sign-off, the project's own checks with their bad cases, the footprint check, the failing cases of the AXI4-Lite gate bench and the twelfth run, and equivalence of the routed netlist |
| `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | The same for release 2.0, for ECO 1 on release 1.0's layout and for release 1.0 |
| `make rxb3-handoff`, `make rxb3-views` | Release 3.1's hand-off views, and their copy into `views/rxb3/`, where the small ones are committed |
| `make rxb3-footprint`, `make rxb3-footprint-case` | Release 3.1's abstract against release 2.0's committed one, and the check on a moved outline and pins, where it must fail |
| `make rxb3-ir-estimate` | The static drop estimate on the placed layout and after the clock tree |
| `make rxb3-function`, `make rxb3-axi-reset-gate-case`, `make rxb3-bench-case` | Release 3.1's bench, coverage and mutants with its extra benches, and the AXI4-Lite gate bench and the main bench's twelfth run on release 2.0's sources, where each must fail |
| `make rxb2-TARGET`, `make rxb2-function`, `make rxb2-reset-gate-case` | Release 2.0's targets, in `build/rxb2` |
| `make eco`, `make handoff`, `make eco-handoff` | ECO 1's layout, and the hand-off views of releases 1.0 and 1.1 |
| `make eco-function`, `make eco-bench-local`, `make eco-bench-cases` | ECO 1's bench, coverage and mutants, every run of its bench, and its planted faults |
| `make picture`, `make eco-picture`, `make rxb2-picture`, `make rxb3-picture` | The layout pictures |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |
| `make bench-local` | Every bench run of release 1.0 in both simulators |

CI leaves out the flows of releases 1.0, 1.1 and 2.0 (they are signed off
by their own `make signoff-*` targets), release 3.1's routing and whole
sign-off, and the equivalence of routed netlists.

Results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off of record),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each
runs, OpenROAD, Yosys, ABC, KLayout, Verilator, Python 3 and GNU make. The
reduced stack is built from the installed ASAP7 platform by
`scripts/make_stack.py`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | ECO 1: the RTL patch, the model and bench patch, and the design description of the patched copy |
| `rxb2/` | Release 2.0: its RTL patch, applied after ECO 1's, the design description of its copy and its reset-gate bench |
| `rxb3/` | Releases 3.0 and 3.1: the RTL patch, applied after release 2.0's, the main bench's twelfth run (`bench.patch`, release 3.1), the design description of the copy, and the AXI4-Lite gate bench and average bench |
| `model/` | Reference model and the Murphi models |
| `tb/` | Testbench, and the project's SRAM simulation models in `tb/macros/` |
| `doc/` | Specification, interface, integration notes, review table, models, test plan |
| `constraints/` | SDC by mode; release 3.0's in `constraints/rxb3/` |
| `flow/` | Layout scripts by stage, the ECO stage `flow/eco.tcl`, the settings `flow/settings.tcl` with release 2.0's `flow/rxb2.tcl` and release 3.0's `flow/rxb3.tcl`, and the pin tables |
| `views/` | Committed hand-off views of release 1.0, of release 1.1 in `views/eco1/`, of release 2.0 in `views/rxb2/` and of release 3.1 in `views/rxb3/` (release 3.0's at commit 846377f) |
| `scripts/` | Stack script, the ECO's netlist comparison and cone extraction, and the project's own checks |
| `signoff/` | Sign-off configurations of the four releases, the specification's limits and the pending list |
| `runs/` | Run table, run records and `runs/signoff.csv`, the figures of each configuration's last recorded whole run |
| `tools/` | Everything that names the tools |
| `tests/cases/` | Test inputs that the project writes |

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
smaller. Release 3.0, the current one, clocks release 2.0's function at 1.2
GHz, in release 2.0's outline and pins, as a drop-in replacement.

![Floorplan of the routed rxb of release 3.0: pool SRAMs in the north row, logic band in the south, units shaded, clock trunk from the southwest corner](doc/images/rxb3_layout.png)

The picture shows release 3.0's routed run 33 (commit b3763dc), drawn by
`flow/picture.py` (`make rxb3-picture`): the ten SRAMs, the cells shaded by
unit, the clock trunk and the M7 straps. Flits enter from the router on the
west edge, the pool lies to the north and the host stream leaves on the east
edge. The pictures of releases 1.0, 1.1 and 2.0 are
`doc/images/rxb_layout.png`, `doc/images/rxb_eco1_layout.png` and
`doc/images/rxb2_layout.png`.

## Releases

Each release is one routed layout with its own sign-off configuration.

| Release | Commit | Configuration | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 83327e9, tag `v1.0` | `signoff/rxb.toml` | run 11 | SIGNOFF PASS, release run R2; whole run S8 with `--record` |
| 1.1 | 1bc08e0, tag `v1.1` | `signoff/rxb_eco1.toml` | run E1, ECO 1 on run 11 | SIGNOFF PASS, release run R3; whole run S7 with `--record` |
| 2.0 | 50739da, tag `v2.0` | `signoff/rxb2.toml` | run 22 | SIGNOFF PASS, release run R4 on 50739da (30 checks, record 21 of 21); whole run S22 with `--record` |
| 3.0 | 846377f, tag `v3.0` | `signoff/rxb3.toml` | run 33 | **Not signed off at a release**: release run R6 on 846377f SIGNOFF FAIL, 29 checks passed and the mutants bar failed (25 of 30 by the locked bench, against 26), record 21 of 21; whole run S33 with `--record` SIGNOFF PASS (29 checks) |

Releases 1.0 to 2.0 are signed off. Release 3.0 holds release 2.0's
function with one more RTL patch (`rxb3/rtl.patch`), its own constraints
(`constraints/rxb3/`) and settings (`flow/rxb3.tcl`) in release 2.0's
outline. It meets every target of the specification at 1.2 GHz and passed
its whole sign-off run S33 on run 33, but its release run R6 failed the
mutants bar, which at a release counts the locked bench alone: that bench
never sets the averaging shifts in which three survivors of release 3.0's
restructured average sit (open items). `make signoff` runs release 3.0's
sign-off; `make signoff-2.0`, `make signoff-1.1` and `make signoff-1.0` sign
off the earlier releases. `make signoff-2.0` from a clean checkout of
3119f55, after release 3.0's changes to the shared scripts, rebuilt run 22
with its committed views and gave SIGNOFF PASS with 30 checks and every
project check (run R8, 57 minutes), and `make signoff-1.0` after it the
same (run R9, 30 checks, 49 minutes). `make signoff` from a clean checkout
of tag `v3.0` (run R7) rebuilt run 33 to the same DEF and views, gave
SIGNOFF PASS with 30 checks and the record within its bounds, and passed
every project check and bad case; it ended with exit 2 only for the
project's inconclusive proof of the routed netlist (open items). `make
signoff-1.1` after R9 (run R10) rebuilt ECO 1 and proved it EQUIVALENT, but
its sign-off run was killed for memory beside R7 after 14 checks had
passed, and was not run again (open items).

## Targets and results

The table gives each target of the specification against release 3.0 (the
whole sign-off run S33 on run 33, commit da53536, and the project's own
checks on run 33) and release 2.0 (S22 on run 22, commit 1c4d005). All runs
are in `runs/runs.rst`; release 3.0's record is `runs/11_release3.rst`.

| Target | Limit | Release 2.0 (S22, run 22) | Release 3.0 (S33, run 33) | Status |
|---|---|---|---|---|
| Clock | 1.0 GHz (2.0), 1.2 GHz (3.0) at SS | 1,000 ps | 833 ps | met |
| Outline | release 2.0's die, 231.012 x 155.520 um | 35,927.0 um2, 1.485:1 | the same; abstract's outline and pins equal to release 2.0's | met (own check for the pins) |
| Throughput in / out, host_ready high | 1,000 flits per kcycle | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Lock-step run, 2 and 3 VCs in strict turns | 1,000 flits per kcycle in and out | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Single-flit latency | at most 9 cycles | 8 | 8 | met |
| Setup, func, SS with OCV | slack >= 0 | +30.0 ps | +25.4 ps | met |
| Setup, shift, SS with OCV | slack >= 0 | +600.1 ps | +374.1 ps | met |
| Hold, func, SS / FF | slack >= 0 | +25.0 / +8.1 ps | +25.3 / +8.4 ps | met |
| Hold, shift, SS / FF | slack >= 0 | +25.0 / +8.1 ps | +19.5 / +8.4 ps | met |
| Reset bounds, rst_core_n to host_valid | 833 ps from the port (3.0) | +47.8 ps | +109.8 ps | met |
| Clock skew per domain, with derates | at most 80 ps | clk_core 60.8, clk_cfg 47.7, scan_clk 61.3 ps | clk_core 60.3, clk_cfg 50.8, scan_clk 62.7 ps | met (own check) |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 281.9 / 282.6 ps | 287.6 / 290.1 ps | met (own check) |
| SLVT share of cells | at most 28% | 8.6% | 16.1% | met (own check) |
| Static IR drop per rail | at most 3% | 2.05% (VSS), 1.80% (VDD) | 2.26% (VSS), 2.15% (VDD) | met |
| GDS shapes above M7 | none | none | none | met (own check) |
| Grid share of M7 / M6 tracks | 30% / 20% | 28.6% / 16.8% | 28.6% / 16.8% | met (own check) |
| DRC | no class beyond a stock block's | 0 | 0 | met |
| Router violations | none | 0 | 0 | met |
| LVS | clean | pass | pass | met |
| Scan chain length | at most 1,500 flops | 1,066 to 1,072 | 1,092 to 1,094 | met (own check) |
| Cells | about 50,000 | 50,117 placed, 43,439 after synthesis | 55,438 routed, 48,418 after synthesis (S33) | met |
| Mutants, locked bench alone (binds at a release) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 25 of 30, 17 of 20 | **not met** (open items) |

Power on the workload is 158.7 mW at TT in S33 (132.2 mW in S22), of which
127.4 mW is the SRAMs' given figures scaled with the clock, so it is an
estimate. The SRAM timing views are typical only, and paths through them
are estimates too. Coverage is 99.91% of lines and 99.51% of branches (S33).
Mutants are 29 of 30 and 17 of 20 in control logic with release 3.0's
extra benches (run F2, `make rxb3-function` at commit 3119f55), 26 of 30
with the two reset-gate benches (S33), and 25 of 30 with the locked bench
alone. The routed netlist of run 33 is proved equal to the synthesized one
and matches the RTL by the equiv and rtl checks of S33; the project's own
proof of the routed netlist against the patched RTL is in the open items.
The worst setup path at SS runs from the host_ready port to the FLITS_OUT
counter (+25.4 ps), and the worst hold path at FF is a scan link in the
queue manager (+8.4 ps); both are shown in `runs/11_release3.rst`.

## What is closed and what is open

Closed in release 3.0: the baseline at 833 ps and the RTL that it asked for,
the reset gate on the AXI4-Lite ready and valid outputs with its bench and
failing case, the constraints with each reset bound to its own clock, the
back-off port buffers, the footprint check against release 2.0's abstract,
the hand-off views in `views/rxb3/`, and every target above, at SIGNOFF
PASS in S33 and with the project's own checks on run 33.

Open, and listed in the documents named:

- Mutants by the locked bench alone: 25 of 30 against the bar of 26, which
  binds at a release, where extra benches do not count. The locked bench
  never sets AVG_SHIFT to 1, 2, 3, 5 or 7, and three survivors sit in
  those arms of release 3.0's average, whose restructuring 833 ps asked
  for; a fourth is release 2.0's reset-gate mutant, and a fifth the
  BANK_HOLDS counter's increment, which never counts. Release 3.0's extra
  benches catch all but the last (29 of 30). The bench is locked and a
  new check goes in a bench of its own, so the bar is open for release
  3.0's release run (Test Plan, section 10.5; `signoff/pending`, row
  `release_mutants`).
- The project's own proof of the routed netlist against the patched RTL
  (`make rxb3-equiv-final`) ended INCONCLUSIVE on run 33 after 1,800 s,
  where release 2.0's proves in 23 s, so `make signoff` fails that step
  for release 3.0. Synthesis put six clock gates for the AXI4-Lite read
  data registers behind the cfg clock gate, which the checker cannot
  follow; left ungated they prove in 27 s on the synthesized netlist. That
  changes the layout and is left for the next one. S33's and R6's equiv and
  rtl checks pass, with scan_en and test_mode at 0 (`runs/11_release3.rst`,
  section 8; `signoff/pending`, row `rxb3_equiv`).
- Strict turns over all 32 VCs lose 9 input cycles of 3,200 (3,191 flits
  in), because 32 borrowing VCs empty the reserve of 28. The function and
  the bench are release 1.1's, so this stays a listed miss for releases 2.0
  and 3.0 (`signoff/pending`, row `strict_turns`; RXB Receive Buffer
  Specification, section 5.6; Test Plan, section 8).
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
  likely have met (`runs/11_release3.rst`, section 3).
- The drop before routing is the project's estimate (`make
  rxb3-ir-estimate`), since sign-off's drop check stops on a placed layout
  with no routed net. It read 2.55% and 1.84% on run 33's placement; S33
  read 2.15% and 2.26% on the routed layout.
- The timing models give host_valid and in_credit combinational arcs from
  rst_core_n, and the AXI4-Lite ready and valid outputs arcs from
  rst_cfg_n, and relate the AXI4-Lite ports to clk_core, the only clock
  input, so a top level must time them as two-cycle paths (RXB Receive
  Buffer Integration Notes, sections 9, 12 and 13).
- Release 1.1's whole sign-off was not shown again under release 3.0's
  scripts: run R10's sign-off run was killed for memory before its verdict
  (`runs/11_release3.rst`, section 9). Releases 1.0 and 2.0 were (R9, R8).
- The GDS, netlists and SPEF of the hand-off are built by `make
  rxb3-handoff` and not committed; the committed views are the abstract,
  the timing models, the constraints, the pin table and the layer report.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: release 3.0's bench, coverage, mutants, flow through placement, the sign-off command's equivalence of the placed netlist to the synthesized one, early sign-off run, floorplan and footprint checks and its AXI4-Lite gate bench's failing case, and the benches of releases 1.0, 1.1 and 2.0 |
| `make` | Release 3.0 through placement and the floorplan check |
| `make rxb3-gds` | Release 3.0's clock tree, routing and GDS |
| `make rxb3-TARGET` | Any target below on release 3.0, in `build/rxb3` |
| `make rxb3-baseline` | Release 2.0's sources and settings at 833 ps through placement, in `build/rxb3/baseline` (run 30) |
| `make signoff` | Release 3.0 to GDS and its views, its whole sign-off, the project's own checks with their bad cases, the footprint check, the AXI4-Lite gate bench's failing case and equivalence of the routed netlist |
| `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | The same for release 2.0, for ECO 1 on release 1.0's layout and for release 1.0 |
| `make rxb3-handoff`, `make rxb3-views` | Release 3.0's hand-off views, and their copy into `views/rxb3/`, where the small ones are committed |
| `make rxb3-footprint`, `make rxb3-footprint-case` | Release 3.0's abstract against release 2.0's committed one, and the check on a moved outline and pins, where it must fail |
| `make rxb3-ir-estimate` | The static drop estimate on the placed layout and after the clock tree |
| `make rxb3-function`, `make rxb3-axi-reset-gate-case` | Release 3.0's bench, coverage and mutants with its extra benches, and the AXI4-Lite gate bench on release 2.0's sources, where it must fail |
| `make rxb2-TARGET`, `make rxb2-function`, `make rxb2-reset-gate-case` | Release 2.0's targets, in `build/rxb2` |
| `make eco`, `make handoff`, `make eco-handoff` | ECO 1's layout, and the hand-off views of releases 1.0 and 1.1 |
| `make eco-function`, `make eco-bench-local`, `make eco-bench-cases` | ECO 1's bench, coverage and mutants, every run of its bench, and its planted faults |
| `make picture`, `make eco-picture`, `make rxb2-picture`, `make rxb3-picture` | The layout pictures |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |
| `make bench-local` | Every bench run of release 1.0 in both simulators |

CI leaves out the flows of releases 1.0, 1.1 and 2.0 (they are signed off
by their own `make signoff-*` targets), release 3.0's routing and whole
sign-off, the equivalence of routed netlists, and for release 3.0 the proof
of a netlist against the RTL, which the project's job does not decide
(open items); the whole runs' rtl check judges it.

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
| `rxb3/` | Release 3.0: its RTL patch, applied after release 2.0's, the design description of its copy, and its AXI4-Lite gate bench and average bench |
| `model/` | Reference model and the Murphi models |
| `tb/` | Testbench, and the project's SRAM simulation models in `tb/macros/` |
| `doc/` | Specification, interface, integration notes, review table, models, test plan |
| `constraints/` | SDC by mode; release 3.0's in `constraints/rxb3/` |
| `flow/` | Layout scripts by stage, the ECO stage `flow/eco.tcl`, the settings `flow/settings.tcl` with release 2.0's `flow/rxb2.tcl` and release 3.0's `flow/rxb3.tcl`, and the pin tables |
| `views/` | Committed hand-off views of release 1.0, of release 1.1 in `views/eco1/`, of release 2.0 in `views/rxb2/` and of release 3.0 in `views/rxb3/` |
| `scripts/` | Stack script, the ECO's netlist comparison and cone extraction, and the project's own checks |
| `signoff/` | Sign-off configurations of the four releases, the specification's limits and the pending list |
| `runs/` | Run table, run records and `runs/signoff.csv`, the figures of each configuration's last recorded whole run |
| `tools/` | Everything that names the tools |
| `tests/cases/` | Test inputs that the project writes |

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
cut to M7, clocked at 1.0 GHz. Release 1.1 added credit loans from a shared
reserve of 28 credits, by a functional ECO on release 1.0's routed database.
Release 2.0, the current one, implements release 1.1's function as a new
layout in an outline 14% smaller.

![Floorplan of the routed rxb of release 2.0: pool SRAMs in the north row, logic band in the south, units shaded, clock trunk from the southwest corner](doc/images/rxb2_layout.png)

The picture shows release 2.0's routed run 22 (commit 1c4d005), drawn by
`flow/picture.py` (`make rxb2-picture`): the ten SRAMs, the cells shaded by
unit, the clock trunk and the M7 straps. Flits enter from the router on the
west edge, the pool lies to the north and the host stream leaves on the east
edge. The pictures of releases 1.0 and 1.1 are `doc/images/rxb_layout.png`
and `doc/images/rxb_eco1_layout.png`.

## Releases

Each release is one routed layout with its own sign-off configuration.

| Release | Commit | Configuration | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 83327e9, tag `v1.0` | `signoff/rxb.toml` | run 11 | SIGNOFF PASS, release run R2; whole run S8 with `--record` |
| 1.1 | 1bc08e0, tag `v1.1` | `signoff/rxb_eco1.toml` | run E1, ECO 1 on run 11 | SIGNOFF PASS, release run R3; whole run S7 with `--record` |
| 2.0 | 50739da, tag `v2.0` | `signoff/rxb2.toml` | run 22 | SIGNOFF PASS, release run R4 on 50739da (30 checks, record 21 of 21); whole run S22 with `--record` |

**All three releases are signed off.** `make signoff` from a clean
checkout of tag `v2.0` with an empty build folder and an empty HOME (run R5)
rebuilt run 22 to the same DEF, gave SIGNOFF PASS with 30 checks and the
record within its bounds, passed every project check and bad case and
proved the routed netlist EQUIVALENT, in 44 minutes; its figures equal
S22's but for the simulator's run time and the mutant score, which counts
the reset-gate bench added after S22. Release 2.0 holds release 1.1's
function, RTL and bench, with one RTL patch that holds host_valid and
in_credit low by rst_core_n itself (RXB Receive Buffer Specification,
section 11.5), in a die of 231.012 x 155.520 um (35,927.0 um2) against
249.318 x 167.400 um (41,736 um2). `make signoff` signs off release 2.0;
`make signoff-1.0` and `make signoff-1.1` sign off the earlier releases,
and were not run again since release 2.0's changes to the shared scripts,
which leave release 1.0's floorplan, scan, grid and stitched databases byte
for byte as before.

## Targets and results

The table gives each target of the specification against release 2.0 (the
whole sign-off run S22 on run 22, and the project's own checks on run 22,
commit 1c4d005) and release 1.1 (S7 on run E1, commit 2146843). All runs are
in `runs/runs.rst`; release 2.0's record is `runs/10_release2.rst`.

| Target | Limit | Release 1.1 (S7, E1) | Release 2.0 (S22, run 22) | Status |
|---|---|---|---|---|
| Outline | die at most 36,000 um2, 1.47:1 to 1.53:1 (release 2.0) | 41,735.8 um2 (release 1.0's limits) | 35,927.0 um2, 1.485:1 | met |
| Throughput in / out, host_ready high | 1,000 flits per kcycle | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Lock-step run, 2 and 3 VCs in strict turns | 1,000 flits per kcycle in and out | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Single-flit latency | at most 9 cycles | 8 | 8 | met |
| Setup, func, SS with OCV | slack >= 0 | +43.3 ps | +30.0 ps | met |
| Setup, shift, SS with OCV | slack >= 0 | +605.4 ps | +600.1 ps | met |
| Hold, func, SS / FF | slack >= 0 | +25.2 / +4.5 ps | +25.0 / +8.1 ps | met |
| Hold, shift, SS / FF | slack >= 0 | +11.6 / +4.8 ps | +25.0 / +8.1 ps | met |
| Clock skew per domain, with derates | at most 80 ps | clk_core 63.7, clk_cfg 50.4, scan_clk 76.2 ps | clk_core 60.8, clk_cfg 47.7, scan_clk 61.3 ps | met (own check) |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 285.8 / 298.6 ps | 281.9 / 282.6 ps | met (own check) |
| SLVT share of cells | at most 28% | 11.2% | 8.6% | met (own check) |
| Static IR drop per rail | at most 3% | 2.46% | 2.05% (VSS), 1.80% (VDD) | met |
| GDS shapes above M7 | none | none | none | met (own check) |
| Grid share of M7 / M6 tracks | 30% / 20% | 26.2% / 16.8% | 28.6% / 16.8% | met (own check) |
| DRC | no class beyond a stock block's | 0 | 0 | met |
| Router violations | none | 0 | 0 | met |
| LVS | clean | pass | pass | met |
| Scan chain length | at most 1,500 flops | 1,054 to 1,196 | 1,066 to 1,072 | met (own check) |
| Cells | about 50,000 | 50,705 placed | 50,117 placed, 43,439 after synthesis | met |

Power on the workload is 132.2 mW at TT in S22 (132.3 mW in S7), of which
106.5 mW is the SRAMs' given figures, so it is an estimate. The SRAM timing
views are typical only, and paths through them are estimates too. Coverage
is 99.88% of lines and 99.65% of branches (S22), and mutants 28 of 30
(93.3%) and 16 of 20 in control logic with release 2.0's reset-gate bench
(run F1, `make rxb2-function` at commit 0940dab, and R5), 27 of 30 with the
locked bench alone (S22). The
routed netlist of run 22 is proved equal to the patched RTL (`make
rxb2-equiv-final`, and the equiv and rtl checks of S22). The worst setup
path at SS runs from the host_ready port to the FLITS_OUT counter (+30.0
ps), and the worst hold path at FF is a scan link in the queue manager
(+8.1 ps); both are shown in `runs/10_release2.rst`.

## What is closed and what is open

Closed in release 2.0: the outline and its derivation, the floorplan in the
smaller core, the M7 straps over the link macros that the first layout's
drop showed it needed, the scan-input delay buffers for hold at FF, ten
chains within six flip-flops of each other, the hand-off views in
`views/rxb2/`, and every target above, at SIGNOFF PASS and with the
project's own checks on run 22.

Open, and listed in the documents named:

- Strict turns over all 32 VCs lose 9 input cycles of 3,200 (3,191 flits
  in), because 32 borrowing VCs empty the reserve of 28. The function and
  the bench are release 1.1's, so this stays a listed miss for release 2.0
  (`signoff/pending`, row `strict_turns`; RXB Receive Buffer
  Specification, section 5.6; Test Plan, section 8).
- Release 1.0's bench keeps its failing `lockstep` run (`signoff/pending`,
  row `lockstep`); releases 1.1 and 2.0 fix it.
- Six mutants survive in the register file and the allocator, the kinds
  that survived in release 1.1, with their reasons in the test plan
  (sections 7 and 9). The mutant that holds release 2.0's reset gate open
  survived the locked bench in S22, and release 2.0's own bench
  `rxb2/rxb_reset_gate_tb.sv` catches it; as an extra bench it does not
  count at a release.
- The drop before routing is the project's estimate (`make
  rxb2-ir-estimate`), since sign-off's drop check stops on a placed layout
  with no routed net. It read 2.12% and 1.53% on run 22's placement; S22
  read 1.80% and 2.05% on the routed layout.
- The timing models give host_valid and in_credit combinational arcs from
  rst_core_n, and relate the AXI4-Lite ports to clk_core, the only clock
  input, so a top level must time them as two-cycle paths (RXB Receive
  Buffer Integration Notes, sections 9 and 12).
- The GDS, netlists and SPEF of the hand-off are built by `make
  rxb2-handoff` and not committed; the committed views are the abstract,
  the timing models, the constraints, the pin table and the layer report.
- The AXI4-Lite ready and valid outputs are gated by the synchronized cfg
  reset only, as host_valid and in_credit were before release 2.0's patch.
  At power-on, until clk_cfg runs with rst_cfg_n low, they can show their
  registers' start state. No test fails on it, and they are not gated by
  rst_cfg_n itself.
- `make signoff-1.0` and `make signoff-1.1` were not run again in the
  work on release 2.0 (see the releases above).

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: release 1.0's bench, mutants, flow through placement, equivalence, early sign-off run and floorplan checks; ECO 1's bench; and release 2.0's bench, coverage, mutants, flow through placement, equivalence of the placed netlist, early sign-off run and floorplan check (24 minutes from an empty build and an empty HOME on a clean clone of commit 50739da, beside the release run R4) |
| `make` | Release 2.0 through placement and the floorplan check |
| `make rxb2-gds` | Release 2.0's clock tree, routing and GDS |
| `make rxb2-TARGET` | Any target below on release 2.0, in `build/rxb2` |
| `make signoff` | Release 2.0 to GDS and its views, its whole sign-off, the project's own checks with their bad cases, and equivalence of the routed netlist |
| `make signoff-1.0`, `make signoff-1.1` | The same for release 1.0 and for ECO 1 on release 1.0's layout |
| `make rxb2-handoff`, `make rxb2-views` | Release 2.0's hand-off views, and their copy into `views/rxb2/`, where the small ones are committed |
| `make rxb2-ir-estimate` | The static drop estimate on the placed layout and after the clock tree |
| `make rxb2-function`, `make rxb2-reset-gate-case` | Release 2.0's bench, coverage and mutants with its reset-gate bench, and that bench on the sources without the gate, where it must fail |
| `make eco`, `make handoff`, `make eco-handoff` | ECO 1's layout, and the hand-off views of releases 1.0 and 1.1 |
| `make eco-function`, `make eco-bench-local`, `make eco-bench-cases` | ECO 1's bench, coverage and mutants, every run of its bench, and its planted faults |
| `make picture`, `make eco-picture`, `make rxb2-picture` | The layout pictures |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |
| `make bench-local` | Every bench run of release 1.0 in both simulators |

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
| `rxb2/` | Release 2.0: its RTL patch, applied after ECO 1's, and the design description of its copy |
| `model/` | Reference model and the Murphi models |
| `tb/` | Testbench, and the project's SRAM simulation models in `tb/macros/` |
| `doc/` | Specification, interface, integration notes, review table, models, test plan |
| `constraints/` | SDC by mode |
| `flow/` | Layout scripts by stage, the ECO stage `flow/eco.tcl`, the settings `flow/settings.tcl` with release 2.0's `flow/rxb2.tcl`, and the pin tables |
| `views/` | Committed hand-off views of release 1.0, of release 1.1 in `views/eco1/` and of release 2.0 in `views/rxb2/` |
| `scripts/` | Stack script, the ECO's netlist comparison and cone extraction, and the project's own checks |
| `signoff/` | Sign-off configurations of the three releases, the specification's limits and the pending list |
| `runs/` | Run table, run records and `runs/signoff.csv`, the figures of each configuration's last recorded whole run |
| `tools/` | Everything that names the tools |
| `tests/cases/` | Test inputs that the project writes |

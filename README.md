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
cut to M7, clocked at 1.0 GHz. Release 1.1 adds credit loans from a shared
reserve of 28 credits, by a functional ECO (ECO 1) on the routed database of
release 1.0.

![Floorplan of the routed rxb after ECO 1: pool SRAMs in the north row, logic band in the south, units shaded, the ECO's new cells in green](doc/images/rxb_eco1_layout.png)

The picture shows the layout of release 1.1, ECO 1 run E1 on the routed run
11, drawn by `flow/picture.py` (`make eco-picture`): the ten SRAMs, the cells
shaded by unit, the cells that ECO 1 added in bright green around the credit
unit, the clock trunk and the M7 straps. Flits enter from the router on the
west edge, the pool lies to the north and the host stream leaves on the east
edge. Release 1.0's layout is `doc/images/rxb_layout.png`.

## Releases

Each release is one routed layout with its own sign-off configuration, both
under the same locked limits.

| Release | Commit | Configuration | Layout | Verdict |
|---|---|---|---|---|
| 1.0 | 83327e9, tag `v1.0` | `signoff/rxb.toml` | run 11 | `make signoff` from a clean checkout: SIGNOFF PASS and every project check (R1); `--release`: SIGNOFF PASS (R2); whole run with `--record` on run 11: SIGNOFF PASS, 29 checks (S8, commit 1bc08e0) |
| 1.1 | 1bc08e0, tag `v1.1` | `signoff/rxb_eco1.toml` | run E1, ECO 1 on run 11 | whole run with `--record`: SIGNOFF PASS, 29 checks (S7), and every project check on run E1; `--release`: SIGNOFF PASS, 31 checks, the record within its bounds (R3) |

**Both releases are signed off.** Release 1.1 closes release 1.0's one
listed miss: two or three VCs sending 16-flit packets in strict turns from an
empty block now take 1,000 flits per kcycle in and out, where release 1.0
took 797 and 795 of 800. `make signoff` rebuilds release 1.0, then ECO 1 on
its routed database, and runs the sign-off command on both configurations
and the project's own checks on both layouts; that target was last run from
a clean checkout for release 1.0 only (R1).

## Targets and results

The table gives each target of the specification against release 1.0 (run
R1 on run 11, commit 83327e9) and release 1.1 (run S7 on run E1, commit
2146843, and the project's own checks, `make eco-checks`, on run E1). All
runs are in `runs/runs.rst`; ECO 1's record is `runs/09_eco1.rst`.

| Target | Limit | Release 1.0 (R1) | Release 1.1 (S7, E1) | Status |
|---|---|---|---|---|
| Throughput in / out, host_ready high | 1,000 flits per kcycle | 1,000 / 1,000 | 1,000 / 1,000 | met |
| Lock-step run, 2 and 3 VCs in strict turns (ECO 1's goal) | 1,000 flits per kcycle in and out | 797 and 795 of 800 in | 1,000 / 1,000 | met in 1.1 |
| Single-flit latency | at most 9 cycles | 8 | 8 | met |
| Setup, func, SS with OCV | slack >= 0 | +43.4 ps | +43.3 ps | met |
| Setup, shift, SS with OCV | slack >= 0 | +608.0 ps | +605.4 ps | met |
| Hold, func, SS / FF | slack >= 0 | +23.1 / +4.7 ps | +25.2 / +4.5 ps | met |
| Hold, shift, SS / FF | slack >= 0 | +13.8 / +4.9 ps | +11.6 / +4.8 ps | met |
| Clock skew per domain, with derates | at most 80 ps | clk_core 63.6, clk_cfg 50.1, scan_clk 74.4 ps | clk_core 63.7, clk_cfg 50.4, scan_clk 76.2 ps | met (own check) |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 284.7 / 295.7 ps | 285.8 / 298.6 ps | met (own check) |
| SLVT share of cells | at most 28% | 9.2% | 11.2% | met (own check) |
| Static IR drop per rail | at most 3% | 2.46% | 2.46% | met |
| GDS shapes above M7 | none | none | none | met (own check) |
| Grid share of M7 / M6 tracks | 30% / 20% | 26.2% / 16.8% | 26.2% / 16.8% | met (own check) |
| DRC | no class beyond a stock block's | 0 | 0 | met |
| Router violations | none | 0 | 0 | met |
| LVS | clean | pass | pass | met |
| Scan chain length | at most 1,500 flops | 1,054 to 1,058 | 1,054 to 1,196 | met (own check) |
| Outline | die 249.318 x 167.400 um, at most 41,736 um2 | 41,735.8 um2 | 41,735.8 um2, unchanged | met |
| Ports, pins, pin order, placement of untouched cells (ECO 1's frozen table) | unchanged | \- | unchanged; 662 removed cells listed | met |
| Size of ECO 1 (its goals) | at most 3,900 added, 730 removed, 0 moved, 6,400 nets rerouted | \- | 3,549 added, 662 removed, 0 moved, 5,785 rerouted | met |
| Cells | about 50,000 | 47,818 placed | 50,705 placed | met |

Power on the workload is 132.3 mW at TT in S7 (131.9 mW in R1), of which
106.5 mW is the SRAMs' given figures, so it is an estimate. The SRAM timing
views are typical only, and paths through them are estimates too. Coverage
is 99.88% of lines and 99.65% of branches on the patched RTL, and mutants
93.3% (80% in control logic), in S7 and R3 (commits 2146843 and 1bc08e0). The
ECO's netlist of run E1 is proved equal to the
patched RTL (`make eco-equiv`, and the equiv and rtl checks of S7).

## What is closed and what is open

Closed in release 1.1: the loan rules in the specification and the
interface description, with worked cases from 2 to 32 VCs; the Murphi
message model with loans and its broken variants; the patched reference
model and testbench, whose credit model predicts every `in_credit` pulse it
can see from the ports; the planted faults of the patched credit unit; the
register-by-register comparison of the released and patched netlists; the
ECO stage on the routed database; equivalence, gate simulation, timing,
DRC, LVS, IR drop and the project's own checks on its layout; and the
review rows E1 to E4 with their covering runs.

Open, and listed in the documents named:

- Strict turns over all 32 VCs lose 9 input cycles of 3,200 in release 1.1
  (3,191 flits in), because 32 borrowing VCs empty the reserve of 28. The
  run `test=strict_turns` of the patched copy (`make eco-bench-local`)
  fails and stays in as a listed miss (`signoff/pending`, row
  `strict_turns`; RXB Receive Buffer Specification, section 5.6; Test
  Plan, section 8).
- Release 1.0's bench keeps its failing `lockstep` run (`signoff/pending`,
  row `lockstep`); release 1.1 fixes it.
- Hold at FF in func is +4.5 ps in release 1.1, 0.2 ps below release 1.0's
  +4.7 ps. The path, from the scan_in[3] port to the first flip-flop of
  chain 3, is untouched; its clock arrives 1.4 ps later because the new
  flip-flops load the clock leaves (runs/09_eco1.rst).
- The Liberty views relate the AXI4-Lite ports to clk_core, the only clock
  input, so a top level must time them as two-cycle paths (RXB Receive
  Buffer Integration Notes, section 9).
- Six mutants survive, in the register file and the allocator, with their
  reasons in the test plan.
- `make eco-bench-cases` on the final bench (commit 06ca601): all 22
  planted-fault entries fail their runs; two of them, written for the bench
  before the MC12 to MC15 phases, failed with another line than they named,
  and their expected lines were updated to the checks that now catch them.
- After the release runs of 1.1, the patched bench's loans run gained the
  directed phases MC12 to MC15 from the Murphi model's counterexamples (test
  plan, section 8). Their bench, coverage and mutant checks passed under the
  sign-off command (`make eco-function`); the release runs S7 and R3 did not
  include them.
- For release 1.1, `make signoff` was not run from a clean checkout: run E1,
  S7 and R3 were made in the working build on release 1.0's routed
  database, which that build had made byte for byte as R1 did.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run, the floorplan checks, and ECO 1's bench on the patched copy (14 minutes from an empty build, rehearsed on commit e7aea24) |
| `make` | Synthesis through placement and the floorplan check |
| `make route gds` | Clock tree, routing and the GDS of release 1.0 |
| `make eco` | ECO 1 on the routed release 1.0 database: patched copy, its synthesis, the register comparison, the ECO stage and its GDS in build/eco/ |
| `make handoff`, `make eco-handoff` | The hand-off views of either layout (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, pin table, layer report) |
| `make views`, `make eco-views` | Copies the views into views/ and views/eco1/, where they are committed |
| `make signoff` | Both releases to GDS, the whole sign-off of each, and the project's own checks on both layouts with their bad cases |
| `make eco-signoff` | ECO 1's whole sign-off and the project's checks on its layout |
| `make eco-function` | ECO 1's bench, coverage and mutants under the sign-off command |
| `make eco-bench-local`, `make eco-bench-cases` | Every run of the patched bench, and its planted faults |
| `make eco-frozen` | Writes ECO 1's frozen table from both layouts |
| `make picture`, `make eco-picture` | The layout pictures |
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
| `model/` | Reference model and the Murphi models |
| `tb/` | Testbench, and the project's SRAM simulation models in `tb/macros/` |
| `doc/` | Specification, interface, integration notes, review table, models, test plan |
| `constraints/` | SDC by mode |
| `flow/` | Layout scripts by stage, the ECO stage `flow/eco.tcl`, `flow/settings.tcl` and the pin table `flow/pins.tbl` |
| `views/` | Committed hand-off views: the LEF abstract and release 1.0's Liberty models, and release 1.1's in `views/eco1/` |
| `scripts/` | Stack script, the ECO's netlist comparison and cone extraction, and the project's own checks |
| `signoff/` | Sign-off configurations of both releases, the specification's limits and the pending list |
| `runs/` | Run table, run records and `runs/signoff.csv`, the figures of each configuration's last recorded whole run |
| `tools/` | Everything that names the tools |
| `tests/cases/` | Test inputs that the project writes |

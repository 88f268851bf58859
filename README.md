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
cut to M7, clocked at 1.0 GHz.

![Floorplan of the routed rxb: pool SRAMs in the north row, logic band in the south, units shaded](doc/images/rxb_layout.png)

The picture shows the routed layout of run 11 (commit 9d82459), drawn by
`flow/picture.py` (`make picture`): the ten SRAMs, the cells shaded by unit,
the clock trunk and the M7 straps. Flits enter from the router on the west
edge, the pool lies to the north and the host stream leaves on the east edge.

## Targets and results

**The block is signed off. Release 1.0 is commit 83327e9 (tag `v1.0`):
`make signoff` from a clean checkout of it gave SIGNOFF PASS with every project check and bad case passing (run R1), and
`signoff run signoff/rxb.toml --release` on that build gave SIGNOFF PASS
(run R2).**
The table gives each target of the specification against the figure of the
release runs on the routed run 11 (`runs/runs.rst`), or of the project's own
checks in run R1 where the sign-off command does not measure it.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Throughput in, host_ready high | 1,000 flits per kcycle | 1,000 | R1, 83327e9 | met |
| Throughput out | 1,000 flits per kcycle | 1,000 | R1, 83327e9 | met |
| Single-flit latency | at most 9 cycles | 8 | R1, 83327e9 | met |
| Setup, func, SS with OCV | slack >= 0 | +43.4 ps | R1, 83327e9 | met |
| Setup, shift, SS with OCV | slack >= 0 | +608.0 ps | R1, 83327e9 | met |
| Hold, func, SS / FF | slack >= 0 | +23.1 ps / +4.7 ps | R1, 83327e9 | met |
| Hold, shift, SS / FF | slack >= 0 | +13.8 ps / +4.9 ps | R1, 83327e9 | met |
| Clock skew per domain, with derates | at most 80 ps | clk_core 63.6 ps, clk_cfg 50.1 ps at SS; scan_clk 74.4 ps in shift | R1 (own check), 83327e9 | met |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 284.7 / 295.7 ps at SS with derates | R1 (own check), 83327e9 | met |
| SLVT share of cells | at most 28% | 9.2% of 47,818 cells | R1 (own check), 83327e9 | met |
| Static IR drop per rail | at most 3% | 2.46% (17.2 mV), the worse rail | R1, 83327e9 | met |
| GDS shapes above M7 | none | none | R1 (own check), 83327e9 | met |
| Grid share of M7 / M6 tracks | 30% / 20% | 26.2% / 16.8% in the worst region | R1 (own check), 83327e9 | met |
| DRC | no class beyond a stock block's | 0 (138,011 stock markers) | R1, 83327e9 | met |
| Router violations | none | 0 | R1, 83327e9 | met |
| Scan chain length | at most 1,500 flops | 10 chains of 1,054 to 1,058 | R1 (own check), 83327e9 | met |
| Outline | die 249.318 x 167.400 um, at most 41,736 um2 | 249.318 x 167.400 um, 41,735.8 um2 | R1, 83327e9 | met |
| Cells | about 50,000 | 41,461 logic cells synthesized, 47,818 placed with buffers | R1, 83327e9 | met |

Power on the workload is 131.9 mW at TT in run R1, of which 106.5 mW is the
SRAMs' given figures, so it is an estimate. The SRAM timing views are typical
only, and paths through them are estimates too. Coverage is 99.87% of lines
and 99.64% of branches, and mutants 93.3% (80% in control logic).

## What is closed and what is open

Closed: the specification and its review table, both Murphi models, the
reference model and the self-checking testbench, coverage, mutants,
equivalence, crossings, structure, routing with no violation, LVS, DRC, IR
drop, power, setup and hold in both modes at SS, TT and FF, the clock skew
and insertion targets, the outline goals, the hand-off views (the committed
LEF and Liberty equal those built from the routed database), and the
project's own checks (clock report, SLVT share, no GDS shape above M7, grid
track share, scan shift simulation through all ten chains, four-state
power-on with backoff_level and in_credit checked). `signoff/pending` holds
only the `lockstep` row below.

Open, and listed in the documents named:

- The testbench's `lockstep` run fails: two or three VCs sending in strict
  turns lose 3 and 5 input cycles once at the start (797 and 795 of 800
  flits in). It stays in `tb/run_bench.sh` as a listed miss (RXB Receive
  Buffer Test Plan; RXB Receive Buffer Design Review). It is not among the
  sign-off command's bench runs, whose mutant check needs every run to pass.
- The Liberty views relate the AXI4-Lite ports to clk_core, the only clock
  input, so a top level must time them as two-cycle paths (RXB Receive
  Buffer Integration Notes, section 9).
- Hold at FF is met with little in hand: +4.7 ps in func and +4.9 ps in
  shift (run R1).
- Six mutants survive, with their reasons in the test plan.
- No ECO stage was written: the last layout closed with no violation, and
  each fix went into the stage that caused it.

## Release 1.0

Release 1.0 is commit 83327e9, tagged `v1.0`. It holds the RTL with the
back-off fix, the flow that builds the routed run 11, and the committed LEF
and Liberty views of that run. The commits after it change only documents,
the run table and records, and the layout picture (with the picture
target's default caption).

| Check on release 1.0 | Verdict |
|---|---|
| `make signoff` from a clean checkout (run R1): every stage from synthesis, `make handoff`, the whole sign-off run, `make checks checks-cases` | SIGNOFF PASS, 30 checks passed, frozen, antenna, levels and faults not applicable; every project check passed and failed on its bad input as it must; exit 0 |
| `signoff run signoff/rxb.toml --release` on that build (run R2), which compares the figures with the record of run S4 in runs/signoff.csv | SIGNOFF PASS under the release bars, 30 checks passed, frozen, antenna, levels and faults not applicable; exit 0 |

Pending rows: `signoff/pending` was empty for R1 and R2. It now holds one
row of the project's own, `lockstep`, for the failing testbench run listed
below, which the sign-off command does not run. Not run for the release:
the Murphi models (`make model`, outside CI), the planted RTL faults of
`make bench-cases` and every testbench run in both simulators (`make
bench-local`). Their last runs were on the same RTL and testbench at commit
6ed153b: the planted faults were all caught, and the bench passed 18 of 20
runs, the two misses being the listed `lockstep` run in each simulator. The figures of
the release runs are in the table above and in runs/08_final_layout.rst.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan checks |
| `make` | Synthesis through placement and the floorplan check |
| `make route gds` | Clock tree, routing and the GDS |
| `make handoff` | The hand-off views of the routed block in build/handoff/ (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, pin table, layer report) |
| `make views` | Copies the LEF and Liberty views into views/, where they are committed |
| `make signoff` | Every stage to GDS, the hand-off views, the whole sign-off, then the project's own checks and their bad cases |
| `make picture` | The layout picture of the README |
| `make model` | Both Murphi models (outside CI; needs the `rumur` package) |
| `make bench-local` | Every bench run in both simulators, outside the sign-off command |

Results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of one of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off of record),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each
runs, OpenROAD, KLayout, Verilator, Python 3 and GNU make. The reduced stack
is built from the installed ASAP7 platform by `scripts/make_stack.py`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and the Murphi models |
| `tb/` | Testbench, and the project's SRAM simulation models in `tb/macros/` |
| `doc/` | Specification, interface, integration notes, review table, models, test plan |
| `constraints/` | SDC by mode |
| `flow/` | Layout scripts by stage, with `flow/settings.tcl` and the pin table `flow/pins.tbl` |
| `views/` | Committed hand-off views: the LEF abstract and the Liberty models, generated by `make handoff views` |
| `scripts/` | Stack script and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run table, run records and `runs/signoff.csv`, the figures of the last recorded whole run |
| `tools/` | Everything that names the tools |
| `tests/cases/` | Test inputs that the project writes |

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

The picture shows the routed layout of run 07 (commit 8870599), drawn by
`flow/picture.py` (`make picture`): the ten SRAMs, the cells shaded by unit,
the clock trunk and the M7 straps. Flits enter from the router on the west
edge, the pool lies to the north and the host stream leaves on the east edge.

## Targets and results

**The block is signed off at commit 36f7dbb: the whole sign-off run S4 on the
routed run 08 gave SIGNOFF PASS, and the project's own checks pass on that
layout.** The table gives each target of the specification against the
latest figure, with the run that gave it (`runs/runs.rst`) and its commit.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput in, host_ready high | 1,000 flits per kcycle | 1,000 | S4, 36f7dbb | met |
| Throughput out | 1,000 flits per kcycle | 1,000 | S4, 36f7dbb | met |
| Single-flit latency | at most 9 cycles | 8 | S4, 36f7dbb | met |
| Setup, func, SS with OCV | slack >= 0 | +58.4 ps | S4, 36f7dbb | met |
| Setup, shift, SS with OCV | slack >= 0 | +648.5 ps | S4, 36f7dbb | met |
| Hold, func, SS / FF | slack >= 0 | +22.0 / +3.0 ps | S4, 36f7dbb | met |
| Hold, shift, FF | slack >= 0 | +1.0 ps | S4, 36f7dbb | met |
| Clock skew per domain, with derates | at most 80 ps | clk_core 61.1 ps at SS, scan_clk 69.3 ps in shift | 08, 9b86420 | met |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 283.1 / 291.5 ps at SS with derates | 08, 9b86420 | met |
| SLVT share of cells | at most 28% | 8.4% | 08, 9b86420 | met |
| Static IR drop per rail | at most 3% | 2.46% (17.2 mV), the worse rail | S4, 36f7dbb | met |
| GDS shapes above M7 | none | none | 08, 9b86420 | met |
| Grid share of M7 / M6 tracks | 30% / 20% | 26.2% / 16.8% (over a pool macro) | 08, 9b86420 | met |
| DRC | no class beyond a stock block's | 0 | S4, 36f7dbb | met |
| Scan chain length | at most 1,500 flops | 10 chains of 1,053 to 1,058 | 08, 9b86420 | met |
| Outline | die 249.318 x 167.400 um | 249.318 x 167.400 um, 41,735.8 um2 | S4, 36f7dbb | met |
| Cells | about 50,000 | 41,530 logic cells synthesized, 47,734 placed with buffers | S4, 36f7dbb | met |

Power on the workload is 131.9 mW at TT in run S4, of which 106.5 mW is the
SRAMs' given figures, so it is an estimate. The SRAM timing views are typical
only, and paths through them are estimates too.

## What is closed and what is open

Closed: the specification and its review table, both Murphi models, the
reference model and the self-checking testbench, coverage (99.9% of lines,
99.6% of branches), mutants (93.3%, 80% in control logic), equivalence,
crossings, structure, routing with no violation, LVS, DRC, IR drop, power,
setup and hold in both modes at SS, TT and FF, the clock skew and insertion
targets, and the project's own checks (clock report, SLVT share, no GDS shape
above M7, grid track share, scan shift simulation through all ten chains,
four-state power-on). `signoff/pending` is empty.

Open: the hold margins at FF are thin (+3.0 ps in func, +1.0 ps in shift).
The hand-off's Liberty views relate the AXI4-Lite ports to clk_core, not to
clk_cfg. CI runs the bench, mutants, the flow through placement, equivalence,
the early sign-off run and the floorplan checks on every landing; the whole
sign-off run is not part of CI.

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

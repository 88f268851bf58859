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

![Routed layout of rxb: pool macros in the north row, logic band in the south](doc/images/rxb_layout.png)

The picture shows the routed database of run 06 (M6 and M7, with the macros
outlined), drawn by `make picture` (`flow/picture.py`).

## Targets and results

**The block is not signed off.** The table gives each target of the
specification against the latest measured figure, with the run that gave it
(runs/runs.rst) and the commit of the design it was measured on.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput in, host_ready high | 1,000 flits per kcycle | 1,000 | sign-off bench, 80d5ac4 | met |
| Throughput out | 1,000 flits per kcycle | 1,000 | sign-off bench, 80d5ac4 | met |
| Single-flit latency | at most 9 cycles | 8 | sign-off bench, 80d5ac4 | met |
| Setup, every mode, SS with OCV | slack >= 0 | PENDING | run 06 | open |
| Hold, SS and FF | slack >= 0 | PENDING | run 06 | open |
| Clock skew per domain | at most 80 ps | PENDING | run 06 | open |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | PENDING | run 06 | open |
| SLVT share of cells | at most 28% | PENDING | run 06 | open |
| Static IR drop per rail | at most 3% | PENDING | run 06 | open |
| GDS shapes above M7 | none | PENDING | run 06 | open |
| Grid share of M7 / M6 tracks | 30% / 20% | PENDING | run 06 | open |
| Scan chain length | at most 1,500 flops | 10 chains of 1,053 to 1,058 | run 04, adfef04 | met |
| Cells | about 50,000 | 41,656 synthesized, 45,442 placed | run 03, adfef04 | met |
| Starting utilization | 52% | 48.5% placed | run 03, adfef04 | see note |

## What is closed and what is open

Closed: the specification and its review table, both Murphi models, the
reference model and the self-checking testbench (all nine runs pass on the
RTL in both simulators and in the sign-off command's bench check, mutants and
coverage pass their bars), the RTL of every unit at 16 buckets, the reduced
stack, the constraints of both modes, and the flow through placement with its
checks, which CI runs on every landing.

Open: every item in `signoff/pending`, with its figure and reason.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan checks |
| `make` | Synthesis through placement and the floorplan check |
| `make route gds` | Clock tree, routing and the GDS |
| `make signoff` | Every stage to GDS, then the whole sign-off and the project's own checks |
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
| `flow/` | Layout scripts by stage, with `flow/settings.tcl` |
| `scripts/` | Stack script and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run table and records |
| `tools/` | Everything that names the tools |
| `tests/cases/` | Test inputs that the project writes |

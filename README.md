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

The picture shows the routed database of run 07 (the top metal, with the
macros outlined), drawn by `flow/picture.py` (`make build/flow/final.png`).

## Targets and results

**The block is not signed off.** The first whole sign-off run (S1, on the
routed run 06 of commit 4e62a16) ended in SIGNOFF FAIL on six checks. Their
causes were fixed (runs/05_second_signoff.rst), and the second whole run (S2)
had not ended when the session closed. The table gives each target of the
specification against the latest measured figure, with the run that gave it
(`runs/runs.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput in, host_ready high | 1,000 flits per kcycle | 1,000 | S1, 4e62a16 | met |
| Throughput out | 1,000 flits per kcycle | 1,000 | S1, 4e62a16 | met |
| Single-flit latency | at most 9 cycles | 8 | S1, 4e62a16 | met |
| Setup, func, SS with OCV | slack >= 0 | +36.8 ps (S1); slack check passed in S2, flow's figure +50.3 ps | S1, 4e62a16; S2, 956f263 | met |
| Setup, shift, SS with OCV | slack >= 0 | +603 ps | S1, 4e62a16 | met |
| Hold, func, SS / FF | slack >= 0 | +21.5 / +8.2 ps | S1, 4e62a16 | met |
| Hold, shift | slack >= 0 | met at every corner (was -122.1 ps at the cfg_clk port in S1) | F1, 0ac6f17 on run 06 | met |
| Clock skew per domain | at most 80 ps | clk_core 66.7 ps at SS without derates, 96.9 ps with them; scan_clk 101.6 ps in shift | 06, 4e62a16 | open |
| Insertion delay clk_core / clk_cfg | 350 / 420 ps | 327.2 / 245.6 ps at SS | 06, 4e62a16 | met |
| SLVT share of cells | at most 28% | 7.3% | 06, 4e62a16 | met |
| Static IR drop per rail | at most 3% | 2.46% (VSS), 1.70% (VDD) | S1, 4e62a16 | met |
| GDS shapes above M7 | none | none | 06, 4e62a16 | met |
| Grid share of M7 / M6 tracks | 30% / 20% | 26.2% / 16.8% (over a pool macro) | 06, 4e62a16 | met |
| DRC | no class beyond a stock block's | none beyond stock in all 85 windows (S1 had V6.S.1-2-3 37,149 and V1.S.3 91) | S2, 956f263 | met, whole run unfinished |
| Scan chain length | at most 1,500 flops | 10 chains of 1,053 to 1,058 | 06, 4e62a16 | met |
| Cells | about 50,000 | 41,530 logic cells synthesized, 48,378 placed with buffers | S1, 4e62a16 | met |

Power on the workload is 131.1 mW at TT in run S1, of which 106.5 mW is the
SRAMs' given figures, so it is an estimate. The SRAM timing views are typical only,
and paths through them are estimates too. The die is 249.3 x 167.4 um
(41,736 um2) around a core of 245.0 x 163.1 um.

## What is closed and what is open

Closed: the specification and its review table, both Murphi models, the
reference model and the self-checking testbench (all nine runs pass on the
RTL in both simulators and in the sign-off command's bench and gate-level
checks), coverage (99.7% of lines, 99.3% of branches), mutants, equivalence
of the final netlist with the synthesized one and with the RTL, crossings,
structure, routing with no violation, LVS, IR drop, power, setup and hold in
both modes, and the grid's via DRC and the scan_out port buffers that run S1
found. CI runs the bench, mutants, the flow through placement, equivalence,
the early sign-off run and the floorplan checks on every landing.

Open, each with its figure in `signoff/pending`: the derated clock skew
(clk_core 97.2 ps at SS with the 5% derates, 67.6 ps without, against 80 ps)
and the recorded run. The second whole run (S2, on run 07 of commit 956f263)
had passed every check that had reported when the session closed, but it did
not end, so it gave no verdict and no record. The block is therefore not
signed off. The RTL is frozen at commit eb93a1b (outline: die 249.318 x
167.400 um, core 244.998 x 163.080 um); a later RTL change names its reason
in its commit.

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

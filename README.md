# Makiling-CMB

Makiling-CMB is the controller memory buffer of one controller in a dual-port NVMe SSD. Two PCIe functions,
one per host, and the controller's submission-queue fetch engine share 64 KB of SRAM in eight banks. Each
bank is a hardened partition (`cmb_bank`, eight placements of one master) with three request queues, a
weighted round-robin arbiter, SEC-DED on two 64-bit lanes with read-modify-write, and per-function counts
of pending shared writes by epoch. The top level (`cmb_top`) holds the per-host address windows, the
request and response crossbar in a spine between the two columns of partitions, the flush logic and the
APB registers. The block is built in ASAP7 and runs at 1.0 GHz.

![Routed top level: eight partitions in two columns beside the spine, from run G of *Top grid, bumps and partition budgets*](runs/top/cmb_top.png)

**The design is not signed off.** Each level passes its whole sign-off run (SIGNOFF PASS: `cmb_bank` with
27 checks, `cmb_top` with 29, the partitions as hardened blocks), flat timing across both levels meets setup,
hold and every partition budget in both modes at both corners, and the project's own scripts for scan shift,
four-state reset, SLVT share, layout figures and the IR split pass. The outline is 1.88:1 against about
2:1, and `make signoff` has not yet been run from a clean checkout in one go, since its parts were run one
by one. `signoff/pending` lists the open item with its cause.

The RTL is frozen at this point (run record *Top grid, bumps and partition budgets*). A later RTL change needs a
reason from a report, a review or a failing test. The outline at freeze is 264.17 x 497.07 um for `cmb_top`
and 104.06 x 114.21 um for `cmb_bank`, as the specification states.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, each level | 1.0 GHz | partition +36.0 ps; top +27.2 ps, partitions by their views | sign-off runs recorded in `runs/signoff.csv` |
| Hold at FF, each level | met | partition +9.4 ps; top +24.0 ps | same runs |
| Flat timing of both levels, extracted | met in both modes at both corners | func setup +11.2 ps, hold +10.3 ps; shift setup +653.7 ps, hold +10.3 ps | `make check-flat-timing` |
| Partition port budgets in the flat run | every pin | every pin in both modes at both corners, worst +8.7 ps (`u_bank6/scan_in[1]`, shift hold) | same run |
| APB clock, scan shift | 100 MHz, 100 MHz | met at each level (both modes timed) | sign-off runs |
| Sustained port rate, ports on different banks | 100% | 100% | testbench workload run, `FIGURE port_rate_pct` |
| Read latency, uncontended, port to port | at most 12 cycles | 9 (host), 8 (fetch) | testbench workload run, `FIGURE read_latency_cycles` |
| Partition starting utilization | 56% | 55.9% of the placeable area | *Partition placement at a queue depth of six* |
| SLVT share | at most 28% of cells | 0% at both levels | `make check-slvt` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.34%; top 1.35% (VDD), 1.18% (VSS); 1.69% per rail at most | sign-off runs, `make check-ir-split` |
| Scan chains | at most 500 flops, one domain | partition 14 of 442 to 443; top 19 of 413 to 414 and one APB chain of 89; all 132 shift as stitched | `make check-scan` |
| Outline | about 2:1 | 264.2 x 497.1 um, 1.88:1 (spine 56 um) | *Top spine cut and congestion* |
| Partition size | 21,000 cells (estimate) | 13,737 cells after synthesis at `QUEUE_DEPTH` 6 | partition sign-off |
| Top's own logic | 14,000 cells (estimate) | 25,393 cells after synthesis | top sign-off |
| DRC and LVS | clean | clean at both levels | sign-off runs |
| Coverage, mutants | 90% lines and branches | partition 100% and 100%, 29 of 30 mutants; top 100% and 99.7%, 28 of 30 | `make test` |

Figures that rest on the SRAM macros' typical-only timing views are estimates. The setup, hold, power and IR
figures include the SRAMs, so they are estimates in that sense.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `bank/` (the partition), `top/` |
| `sim/` | behavioural models of the two SRAM macros, with plain writes |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model and the cases it generates |
| `formal/` | Murphi models of the flush protocol and of the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan generators, layout hooks and settings by stage, layout checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's locked limits, the open items, the project's own checks |
| `doc/` | specification, interface, integration notes, design review, verification, model checking |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

You need the tools that `tools/README.rst` lists (synthesis, layout, simulation and equivalence), Verilator,
OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, KLayout, Python 3.11, and
`signoff`, the project's sign-off command. `make model` also needs Debian's `rumur`, which it installs.

| Command | What it does |
|---|---|
| `make test` | reference model self-tests, then the function checks of both levels (design, testbench, coverage, mutants) |
| `bash .ci/run` | what CI runs: `make test`, the partition through placement, its floorplan, scan and legality checks, equivalence, and the early constraint checks of both levels |
| `make bench-simulator` | every testbench run in the four-state simulator |
| `make model` | model checking (outside CI) |
| `make bank-gds`, `make top-layout` | each level to GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics, constraints, budgets and pin assignment of each level, and the flat timing reports, in `build/handoff/` (after `make check-flat-timing`) |

`build/` holds every result and is never committed.

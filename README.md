# Makiling-CMB

Makiling-CMB is the controller memory buffer of one controller in a dual-port NVMe SSD. Two PCIe functions,
one per host, and the controller's submission-queue fetch engine share 64 KB of SRAM in eight banks. Each
bank is a hardened partition (`cmb_bank`, eight placements of one master) with three request queues, a
weighted round-robin arbiter, SEC-DED on two 64-bit lanes with read-modify-write, and per-function counts
of pending shared writes by epoch. The top level (`cmb_top`) holds the per-host address windows, the
request and response crossbar in a spine between the two columns of partitions, the flush logic and the
APB registers. The block is built in ASAP7 and runs at 1.2 GHz in releases 2.0 and 2.1, and at 1.0 GHz in
releases 1.0 and 1.1.

![Routed top level of release 2.1 (run G19, whose layout run G20 repeated exactly): the eight partitions in two columns, the spine's logic cells, its placement regions and the port entries](runs/grade/cmb_top_1200mhz.png)

**The current release is 2.1, the 1.2 GHz grade with three faults at the top's ports repaired, commit
`40dcae9`, and it is signed off.** Run G20, its release run, was one `make signoff-1200` from a clean clone of
that commit with an empty build folder. It built both levels to GDS and gave SIGNOFF PASS for
`cmb_bank_1200mhz` and for `cmb_top_1200mhz` (the partitions as hardened blocks), and again with `signoff
run --release`. Every own check passed on it, flat timing of both levels in both modes with setup and hold
at both corners included, and the hand-off built its views (run record *Release 2.1*,
`runs/release-2.1.rst`). Release 2.1 repairs a core reset and an APB reset that one clock edge samples,
which let a request in at the edge at which the port logic resets and let an abandoned APB transfer complete
the next one, and the window check of a host request that waits in its port register, which took the
window as it was when the request left. The partition is release 2.0's, byte for byte.

## Targets and results

Release 2.1's figures come from run G20 on commit `40dcae9`. The last column gives releases 1.0 and 1.1
(1.0 GHz) where they differ, from runs O and T, and the flat check's hold at SS and setup at FF from run X,
which rebuilt both releases and signed them off again with their recorded figures.

| Target | Required | Release 2.1 (1.2 GHz) | Releases 1.0 and 1.1 (1.0 GHz) | Check |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, each level | 833 ps (2.x), 1.0 ns (1.x) | partition +36.6 ps; top +29.6 ps, partitions by their views | partition +45.7 and +48.0 ps; top +29.9 and +29.1 ps | sign-off of each level |
| Hold at FF, each level | met | partition +12.0 ps; top +12.9 ps | partition +8.4 ps; top +20.1 and +20.3 ps | sign-off of each level |
| Flat timing of both levels, extracted | met in both modes at both corners | func setup +20.5 ps at SS and +113.3 ps at FF, hold +12.0 ps at FF and +34.1 ps at SS; shift setup +682.9 ps, hold +12.0 ps | func setup +0.5 and +11.4 ps at SS and +198.2 and +192.2 ps at FF, hold +10.1 ps at FF and +25.2 and +25.5 ps at SS; shift setup +713.9 ps | own flat check |
| Partition port budgets in the flat run | every pin | every pin in both modes, both corners and both checks, worst +4.4 ps (`u_bank5/req0_wdata[5]`, hold at FF) | every pin, worst +4.6 and +4.8 ps (`u_bank6/scan_in[6]`, shift hold) | own flat check |
| Host port budgets | 400 ps | met, flat +25.2 ps in and +38.3 ps out (host 0), fetch +21.6 ps and +20.5 ps at 500 ps | met | sign-off of the top, flat check |
| APB clock, scan shift | 100 MHz, 100 MHz | met at each level | met | sign-off of each level |
| Sustained port rate, ports on different banks | 100% | 100% | 100% | testbench workload run |
| Read latency, uncontended, port to port | at most 12 cycles | 9 (host), 8 (fetch) | 9, 8 | testbench workload run |
| Partition starting utilization | 56% | 55.8% of the placeable area, outline held | 56.0% | partition floorplan |
| Outline | about 2:1 | 256.61 x 514.08 um, 2.003:1, 131,917 um2 | the same | `make check-outline` |
| SLVT share | at most 28% of cells | partition 12.6%, top 25.0%, whole design 16.2% | 0% | `make check-slvt` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.44%, top 1.81%, 2.26% per rail at most | partition 0.37%, top 1.51%, 1.88% per rail | sign-off, `make check-ir-split` |
| Scan chains | at most 500 flops, one domain | partition 14 of 442 to 443, top 19 of 416 to 417 and one APB chain of 89, all 132 shift as stitched | partition the same, top 19 of 413 to 414 | `make check-scan` |
| Power at the workload | (estimate) | 223.4 mW with the partitions | 185.6 mW | sign-off of the top |
| DRC and LVS | clean | clean at both levels | clean | sign-off of each level |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | the same | sign-off of each level |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30 and 20 of 20 (29 and 19 by the top's bench alone, as a release counts); top 29 of 30 and 20 of 20 | the same | sign-off of each level |

Figures that rest on the SRAM macros' typical-only timing views are estimates. The setup, hold, power and IR
figures include the SRAMs, so they are estimates in that sense.

## Releases

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 1.0 | `1a08124` | O (`runs/release-1.0.rst`) | the design at 1.0 GHz, RTL frozen, both levels from a clean checkout to GDS with their ECOs |
| 1.1 | `85cfa4a` | T (`runs/release-1.1.rst`) | release 1.0's layouts changed in place so that a region clear with CLEAR_FIRST above CLEAR_LAST clears the wrapped range; the partition rewires three spare gates, the top adds 124 cells |
| 2.0 | `e9bf8a4` | G16 (`runs/release-2.0.rst`) | release 1.1's function laid out again at 1.2 GHz in the same outlines, with SLVT cells and SLVT clock trees (`runs/grade/closure.rst`) |
| 2.1 | `40dcae9` | G20 (`runs/release-2.1.rst`) | release 2.0 with short core and APB resets and the window check of waiting host requests repaired, and an output buffer whose next state `rsp_ready` only selects; the top laid out again, the partition unchanged |

Release 1.1 is built from release 1.0's routed databases, whose RTL, bench, constraints and layout scripts
stay as they are. Its RTL, model and bench changes are patches in `eco/` that `make eco-tree` applies to a
copy of the sources, and its configurations `signoff/cmb_bank_eco.toml` and `signoff/cmb_top_eco.toml` hold
the same limits with a `[frozen]` table that starts from release 1.0's final layout. Release 2.0 is built
from release 1.1's patched sources with its own constraints and settings, under the locked limits
`signoff/cmb_bank_1200mhz.limits.toml` and `signoff/cmb_top_1200mhz.limits.toml`. Release 2.1 adds the
patches in `grade/`, which `make grade-tree` applies to a copy of release 1.1's patched sources, and keeps
release 2.0's configurations, constraints and layout settings. The specification's section *1.2 GHz grade*
gives its budgets. Releases 1.0 and 1.1 keep their make targets, and a rebuild of them gives run T's final
layouts. Release 2.0's layout builds at commit `27c393e`, where `make signoff-1200` still made it.

## Open items

Nothing is on the sign-off command's open list, and `signoff/pending` is empty. These gaps stay listed.

| Item | Figure | Cause and next step |
|---|---|---|
| Mutant survivor, top 10 | 1 of 30 in releases 1.0, 1.1, 2.0 and 2.1 | the clock of one FIFO entry's gate inverted, so the entry loads on the falling edge with the same data; no port shows it at zero delay, and the sign-off command refuses a bench that binds a checker inside the design; the own check `make check-clock-gates` fails on that change (`doc/verification.rst`) |
| Partition mutants at a release | 29 of 30 and 19 of 20 with `--release` | the partition bench that catches survivors 30 and 96 is an extra bench, which the command does not count at a release; both are caught in every run without `--release` |
| Faults of the earlier releases | releases 1.0, 1.1 and 2.0 | the three port faults that release 2.1 repairs remain in the earlier releases, whose sources and layouts stay as they were released; their benches do not carry the new cases |
| Turn order with local responses and contention | not checked | the bench checks the response turn order over two banks with no other port reading them; turns with denied reads, flush completions and port contention are stated in the interface but unchecked |
| Flat setup margin of release 1.0 | +0.5 ps (func, slow corner) | met; release 1.1 gives +11.4 ps through a change of the register that the port budgets count from (`runs/release-1.1-timing.rst`) |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `bank/` (the partition), `top/` |
| `sim/` | behavioural models of the two SRAM macros, with plain writes |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbenches, the Python reference model and the cases it generates |
| `formal/` | Murphi models of the flush protocol and of the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan generators, layout hooks and settings by stage, layout checks |
| `eco/` | release 1.1's patches and change scripts |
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
| `make test` | reference model self-tests, then the function checks of both levels (design, testbenches, coverage, mutants) |
| `bash .ci/run` | what CI runs: `make test`, the clock gate check and its bad input, release 1.1's model self-tests and function checks, the partition through placement, its floorplan, scan and legality checks, equivalence, the early constraint checks of both levels, and for the 1.2 GHz grade its model self-tests, the function checks of both levels at 833 ps and their early constraint checks |
| `make bench-simulator` | every testbench run in the four-state simulator |
| `make model` | model checking (outside CI) |
| `make signoff-1200` | release 2.1: both grade levels to GDS in `build/bank1200` and `build/top1200`, the sign-off command on `cmb_bank_1200mhz` and `cmb_top_1200mhz`, the own checks (`make check-own-1200`) and the hand-off views in `build/grade/handoff/` |
| `make signoff-eco11` | release 1.1: both changes on release 1.0's databases, the sign-off command on both ECO configurations, the own checks (`make check-own-eco11`) and the hand-off views in `build/eco/handoff/` |
| `make signoff` | release 1.0: both levels from a clean checkout to GDS, the sign-off command on each, the own checks (`make check-own`), the hand-off views and their constraint check; give `SIGNOFF_ARGS=--record` after a change that moves the recorded figures |
| `make bank-gds`, `make top-layout` | release 1.0's levels to GDS, through the ECO stage on the routed database; `make top-layout` builds the partition's views first, since the top reads them |
| `make grade-tree`, `make bank1200-gds`, `make top1200-layout` | release 2.1's copy of the sources (release 1.1's patched copy with the patches in `grade/`), and its levels to GDS; release 2.0's levels build at commit `27c393e` with the same targets |
| `make eco-tree`, `make bank-eco11`, `make top-eco11` | release 1.1's patched copy of the sources, and its change of each level on release 1.0's routed database |
| `make handoff` (`handoff-eco11`, `handoff-1200`) | GDS, LEF, Liberty at three corners, netlist, sign-off's parasitics at three corners, stand-alone constraints by mode and corner, budgets, pin assignment and bump plan of each level, the flat timing reports and a manifest; from a clean checkout it builds both levels, extracts them and runs the flat timing first |

`build/` holds every result and is never committed.

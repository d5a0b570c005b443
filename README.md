# Makiling-CMB

Makiling-CMB is the controller memory buffer of one controller in a dual-port NVMe SSD. Two PCIe functions,
one per host, and the controller's submission-queue fetch engine share 64 KB of SRAM in eight banks. Each
bank is a hardened partition (`cmb_bank`, eight placements of one master) with three request queues, a
weighted round-robin arbiter, SEC-DED on two 64-bit lanes with read-modify-write, and per-function counts
of pending shared writes by epoch. The top level (`cmb_top`) holds the per-host address windows, the
request and response crossbar in a spine between the two columns of partitions, the flush logic and the
APB registers. The block is built in ASAP7 and runs at 1.0 GHz, and at 1.2 GHz as release 2.0.

![Routed top level of release 1.1 (run S, whose layout run T repeated exactly): the eight partitions in two columns, the spine's logic cells (grey), its two placement regions (magenta) and the port entries (cyan labels); wires, fill and taps are not drawn](runs/top/cmb_top_release_1_1.png)

**Release 1.0 is commit `1a08124`, and it is signed off.** Run O, the release run, was one `make signoff`
from a clean clone of that commit with an empty build folder. It rebuilt both levels to GDS with their ECOs
and gave SIGNOFF PASS for `cmb_bank` (29 checks) and for `cmb_top` (30 checks, the partitions as hardened
blocks). Every one of the project's own scripts passed, and `make handoff` built all 40 views with its
manifest. `signoff run --release` then gave SIGNOFF PASS at both levels on the same build
(29 and 30 checks). `signoff/pending` is empty. The design counts as signed off only because
this run gave SIGNOFF PASS at both levels with the own scripts passing (run record *Release 1.0*).

The own scripts are flat timing of both levels with extracted parasitics at both corners in both modes,
with every partition port within its budget, the scan shift of all 132 chains, the four-state reset run,
the SLVT share, the layout figures, the IR split, the outline and the hand-off constraints.

The RTL is frozen (run record *Top grid, bumps and partition budgets*). A later RTL change needs a reason
from a report, a review or a failing test. The outline is 256.61 x 514.08 um for `cmb_top` and
100.28 x 118.53 um for `cmb_bank`, as the specification derives it. The tools and their versions are listed
in `tools/README.rst`.

## Release 1.1

Release 1.1 changes one rule. A region clear with CLEAR_FIRST above CLEAR_LAST clears the wrapped range
(from CLEAR_FIRST up to offset 0xFFF0 and from 0x0000 up to CLEAR_LAST) instead of nothing, so that a
handover that clears a wrapped region with one clear no longer leaves the old host's data readable. Both
levels change. The top starts every bank that the wrapped range reaches, and the partition's clear engine
clears from its first word up to word 511 and on from word 0 (*Makiling-CMB specification*, Region clear).

Release 1.1 is built from release 1.0's routed databases, whose RTL, bench, constraints and layout scripts
stay as they are. The RTL, model and bench changes are patches in `eco/` that `make eco-tree` applies to a
copy of the sources. The partition's change rewires three spare gates in metal (`make bank-eco11`). The top's
change needs a 12-bit compare of the offsets that the spare gates could not carry at 1 GHz in three attempts,
so it adds 124 new cells beside the logic they serve and keeps every cell of 1.0 in place (`make top-eco11`).
Each level has its own sign-off configuration, `signoff/cmb_bank_eco.toml` and `signoff/cmb_top_eco.toml`,
with the same limits, a `[frozen]` table that starts from release 1.0's final layout, and goals on the cells
added, removed, moved and resized. `make signoff-eco11` builds release 1.1 (and release 1.0 first where it is
missing), runs the sign-off command on both levels, the own checks and the hand-off views.

**Release 1.1 is commit `85cfa4a`, and it is signed off.** Run T, its release run, was one `make
signoff-eco11` from a clean clone of that commit with an empty build folder. It rebuilt release 1.0, made
both changes and gave SIGNOFF PASS for `cmb_bank_eco` (setup +48.0 ps, hold +8.4 ps, no cell added, moved
or resized) and for `cmb_top_eco` (setup +29.1 ps, hold +20.3 ps, 124 cells added and none removed, moved
or resized). Every own script passed on 1.1 (flat func setup +11.4 ps, every partition pin within its
budget), and the hand-off built its 40 views. `signoff run --release` then gave SIGNOFF PASS for both
configurations, with 30 checks for the partition and 31 for the top. The targets table below is release
1.0's, and release 1.1 meets each target with the figures of run T (run record *Release 1.1*).

## Release 2.0, the 1.2 GHz grade

Release 2.0 is release 1.1's function laid out again, RTL to GDS, at 1.2 GHz (833 ps) at the slow corner,
in the same die and partition outlines. Its limits are locked as `signoff/cmb_bank_1200mhz.limits.toml` and
`signoff/cmb_top_1200mhz.limits.toml`, and its configurations are `signoff/cmb_bank_1200mhz.toml` and
`signoff/cmb_top_1200mhz.toml`. What differs from release 1.1, and why:

- `clk` runs at 833 ps. The grade's limits give the host ports 40% of the period outside (333 ps), and
  its constraints time them at the 400 ps of the requirements, which meets both. The fetch port keeps its
  500 ps across the fabric, and APB and scan shift stay at 100 MHz.
- Both levels are synthesized from RVT, LVT and SLVT cells. The SLVT twin has the same footprint, so the
  partition's synthesized area did not grow (3,130.0 um2 in run G16 against 3,136.3 um2 in run T) and the
  outlines stay.
- Both clock trees are built from SLVT buffers, because every port budget counts from the mean clock
  arrival and the derates cost a port path about a seventh of the insertion delay.
- The partition's boundary budgets are derived again at 833 ps (inputs at 370 and 450 ps, outputs with
  560 ps outside).
- The top's layout repairs at the layout tool's high effort, gives every register on a host or fetch port
  path its SLVT twin, clocks the registers that capture each port's response ready one buffer later, and
  gives cells with spare slack their LVT twin after its ECO, to stay under 28% SLVT. It times the
  partitions' scan inputs at the fast corner against their shift budget, which the flat run checks.
- The RTL, the testbench and the cycle timing at the ports are release 1.1's, unchanged.

`make bank1200-gds` and `make top1200-layout` build the grade's levels in `build/bank1200` and
`build/top1200` from release 1.1's patched copy of the sources, and `make signoff-1200` builds both, runs
the sign-off command on each, the own checks (`make check-own-1200`) and the hand-off views in
`build/grade/handoff`. The specification's section *1.2 GHz grade* gives the budgets, and the run record
*1.2 GHz grade* (`runs/grade/closure.rst`) the runs G1 to G16 that closed it.

**Release 2.0 is commit `e9bf8a4`, and it is signed off.** Run G16, its release run, was one
`make signoff-1200` from a clean clone of that commit with an empty build folder. It built both grade
levels to GDS and gave SIGNOFF PASS for `cmb_bank_1200mhz` (29 checks, setup +36.6 ps, hold +12.0 ps) and
for `cmb_top_1200mhz` (30 checks, setup +12.3 ps, hold +18.0 ps, the partitions by their views). Every own
check passed on the grade, flat timing of both levels included (func setup +5.8 ps, every partition pin
within its budget in both modes, the host ports at 400 ps), the hand-off built its 40 views, and its
constraint check timed them clean. `signoff run --release` then gave SIGNOFF PASS for both configurations.
Releases 1.0 and 1.1 still build, and their final DEFs are run T's (run record *Release 2.0*,
`runs/release-2.0.rst`). An earlier release run (G13, commit `96b5819`) timed the host ports at the locked
333 ps and is superseded.

![Routed top level of the 1.2 GHz grade (run G15, whose layout run G16 repeated exactly): the partitions, the spine's logic cells, its regions and the port entries](runs/grade/cmb_top_1200mhz.png)

Every figure below comes from run G16 on commit `e9bf8a4`, except the flat slack at the host ports, which the
flat check gave on G16's build in run V, once it reported each group of ports.

| Target | Required | Measured | Check |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, each level | 1.2 GHz (833 ps) | partition +36.6 ps; top +12.3 ps, partitions by their views | sign-off of each level |
| Hold at FF, each level | met | partition +12.0 ps; top +18.0 ps | sign-off of each level |
| Flat timing of both levels, extracted | met in both modes at both corners | func setup +5.8 ps, hold +12.0 ps; shift setup +716.7 ps, hold +12.0 ps | `make check-own-1200` |
| Partition port budgets in the flat run | every pin | every pin in both modes at both corners, worst +17.1 ps (`u_bank3/req2_wdata[105]`, hold) | `make check-own-1200` |
| Host port budgets | 400 ps (requirements), at least 333 ps (grade's limits) | met at 400 ps, flat +37.9 ps in and +56.9 ps out (run V) | sign-off of the top, flat timing |
| Sustained port rate, ports on different banks | 100% | 100% | testbench workload run at 833 ps |
| Read latency, uncontended, port to port | at most 12 cycles | 9 | testbench workload run at 833 ps |
| Partition starting utilization | 56% | 55.8% of the placeable area, outline held | partition floorplan |
| Outline | release 1.x's | 256.61 x 514.08 um, 131,917 um2 | `make check-outline` |
| SLVT share | at most 28% of cells | partition 12.6%, top 25.3%, whole design 16.2% | `make check-slvt` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.44%; top 1.81%; 2.26% per rail at most | sign-off, `make check-ir-split` |
| Scan chains | at most 500 flops | partition 14 of 442 to 443, top as release 1.x; all 132 shift as stitched | `make check-scan` |
| Power at the workload | (estimate) | 223.1 mW with the partitions | sign-off of the top |
| DRC and LVS | clean | clean at both levels | sign-off of each level |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | as release 1.1: partition 100% and 100%, 29 of 30 and 19 of 20; top 100% and 99.7%, 28 of 30 and 20 of 20 | sign-off of each level |

## Targets and results of release 1.0

Every figure below comes from run O, the release run on commit `1a08124` (run record *Release 1.0*).

| Target | Required | Measured | Check |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, each level | 1.0 GHz | partition +45.7 ps; top +29.9 ps, partitions by their views | sign-off of each level |
| Hold at FF, each level | met | partition +8.4 ps; top +20.1 ps | sign-off of each level |
| Flat timing of both levels, extracted | met in both modes at both corners | func setup +0.5 ps, hold +10.1 ps; shift setup +713.9 ps, hold +10.1 ps | `make check-flat-timing` |
| Partition port budgets in the flat run | every pin | every pin in both modes at both corners (5,904 pins, 5,792 in func hold), worst +4.6 ps (`u_bank6/scan_in[6]`, shift hold) | `make check-flat-timing` |
| APB clock, scan shift | 100 MHz, 100 MHz | met at each level (both modes timed) | sign-off of each level |
| Sustained port rate, ports on different banks | 100% | 100% | testbench workload run, `FIGURE port_rate_pct` |
| Read latency, uncontended, port to port | at most 12 cycles | 9 (host), 8 (fetch) | testbench workload run, `FIGURE read_latency_cycles` |
| Partition starting utilization | 56% | 56.0% of the placeable area | partition floorplan |
| Outline | about 2:1 | 256.61 x 514.08 um, 2.003:1, 131,917 um2 of at most 132,000 | `make check-outline` |
| SLVT share | at most 28% of cells | 0% at both levels | `make check-slvt` |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.37%; top 1.29% (VDD), 1.51% (VSS); 1.88% per rail at most | sign-off, `make check-ir-split` |
| Scan chains | at most 500 flops, one domain | partition 14 of 442 to 443; top 19 of 413 to 414 and one APB chain of 89; all 132 shift as stitched | `make check-scan` |
| Cells as placed, all levels | about 182,000 (estimate) | 134,993 logic cells (sign-off figure `logic_cells`: partition 13,722, top 25,217); 215,751 placed with buffers, clock tree and spare cells | sign-off `all_levels_cells`, `placed_cells` |
| DRC and LVS | clean | clean at both levels | sign-off of each level |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | partition 100% and 100%, 29 of 30 and 19 of 20 mutants; top 100% and 99.7%, 28 of 30 and 20 of 20 | sign-off of each level |

Figures that rest on the SRAM macros' typical-only timing views are estimates. The setup, hold, power and IR
figures include the SRAMs, so they are estimates in that sense.

## Open items

Nothing is on the sign-off command's open list, and `signoff/pending` is empty. The following gaps are
known and stay listed.

| Item | Figure | Cause |
|---|---|---|
| Mutant survivors | partition 1 of 30 and 1 of 20, top 2 of 30, in releases 1.0, 1.1 and 2.0 alike | an error kind toggled while no error is reported, the fetch queue's ready held high during the reset sweep, an inverted clock-gate clock that a zero-delay simulation cannot show, and host 1's return picked with host 0's round-robin mask; only the last can be seen at the ports, as a response order that the interface leaves free (`doc/verification.rst`) |
| Flat setup margin | +0.5 ps in 1.0, +11.4 ps in 1.1, +5.8 ps in 2.0 (func, slow corner) | met; the 10.9 ps between 1.0 and 1.1 is a change of the register that the port budgets count from (`runs/release-1.1-timing.rst`); 2.0's worst path is `fetch_rsp_ready` into the fetch output buffer's head |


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
| `bash .ci/run` | what CI runs: `make test`, release 1.1's model self-tests and function checks, the partition through placement, its floorplan, scan and legality checks, equivalence, the early constraint checks of both levels, and for the 1.2 GHz grade the locked testbench at 833 ps and the early constraint checks of both levels |
| `make bench-simulator` | every testbench run in the four-state simulator |
| `make model` | model checking (outside CI) |
| `make bank-gds`, `make top-layout` | each level to GDS, through the ECO stage on the routed database (`make bank-eco`, `make top-eco`); `make top-layout` builds the partition's views first, since the top reads them |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks (`make check-own`), the hand-off views and their constraint check; give `SIGNOFF_ARGS=--record` after a change that moves the recorded figures |
| `make eco-tree`, `make eco-function-bank`, `make eco-function-top` | release 1.1's patched copy of the sources and its function checks, which CI runs with `make eco-model-tests` |
| `make bank-eco11`, `make top-eco11` | release 1.1's change of each level on release 1.0's routed database |
| `make bank1200-gds`, `make top1200-layout` | the 1.2 GHz grade's levels to GDS in `build/bank1200` and `build/top1200` |
| `make signoff-1200` | release 2.0: both grade levels, the sign-off command on `cmb_bank_1200mhz` and `cmb_top_1200mhz`, the own checks on the grade (`make check-own-1200`) and its hand-off views in `build/grade/handoff/` |
| `make signoff-eco11` | release 1.1: both changes, the sign-off command on both ECO configurations, the own checks on 1.1 (`make check-own-eco11`) and its hand-off views in `build/eco/handoff/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, sign-off's parasitics at three corners, stand-alone constraints by mode and corner, budgets, pin assignment and bump plan of each level, the flat timing reports and a manifest, in `build/handoff/`; from a clean checkout it builds both levels, extracts them and runs the flat timing first |

`build/` holds every result and is never committed.

Top grid, bumps and partition budgets
=====================================

The top's first whole sign-off run failed the static drop (3.44% on VDD and 3.90% on VSS against 2%) and
DRC in its supply grid, and the first flat run found 2,159 partition pins over their 400 ps input budget
(run record *Sign-off and flat timing of the top*). This record covers the runs that fixed the grid, placed
the bumps, set new partition budgets and brought the top's own port paths back within the period. Each top
run below is ``make top-layout TOP_THREADS=8`` from synthesis to GDS.

Partition budgets
-----------------

The flat run's arrivals at the partition pins, counted from the partition's mean register clock arrival,
and the partition's own need for each input group (its input slack at a 400 ps budget, read from its
sign-off parasitics) did not fit one budget for every input::

   group                  top's arrival   partition's need
   req*_wdata, be, tag    up to 618 ps    up to 350 ps
   cfg_inject_*           up to 665 ps    up to 290 ps
   cfg_weight*            up to 474 ps    about 510 ps
   cfg_clear_*            up to 448 ps    about 510 ps
   req*_valid, rsp_grant  up to 416 ps    about 510 ps

The payload and the injection settings moved to 550 ps. The weights and the clear request fed the arbiter and
the clear engine directly, so the partition now registers both at its edge and they take 550 ps too. The
valid bits, ``rsp_grant`` and ``rst_n`` moved to 450 ps, and every shift port to 5 ns, since the top's scan
ports already take 4 ns outside the die. The specification (Partition port budgets) gives the reasons.

The top's layout timed the partitions by their own views, whose setup arcs demand far less than the
budgets, so nothing held its side of a budget. ``flow/top/budget_views.py`` now writes a copy of the slow
view whose input setup checks are raised to the budget, from the partition's mean clock arrival (293.6 ps,
then 308.4 ps at the slow corner), and layout and synthesis read that copy. A first version raised the fast
view's hold checks as well, which put delay cells on the same paths and left 130 ps misses at global route
(run C below), so the fast view stays the partition's own.

Supply grid
-----------

The deck's markers came from two kinds of via stack. Each stack from the spine's M5 straps to the M8 stripes
left 1.93 um tall landings on M6 (``M6.W.2``), and each stack from an M9 stripe to a partition's M6 pin used
the kit's wide V6 cuts (0.288 um long) at 34 nm spacing (``V6.S.1-2-3``) with 2 um wide landings on M7
(``M7.W.2``). The M5 to M8 stacks now have seven rows of vias and the partition stacks one column with a
0.34 um cut pitch along the pin. The flow's DRC deck on four 10 um windows of the first routed top (spine,
partition, channel and bump region) found none of the four rules.

Bumps
-----

With 85 bumps on a 50 um lattice of each rail, offset by 25 um, the drop analysis (``signoff run
signoff/cmb_top.toml --only power,ir``) read::

   fail drop/VDD: 3.3259 % (at most 2), 23.3 mV at u_bank0 (52.029, 433.92)

VSS passed. Re-running the same analysis with one layer's resistance set near zero showed where the drop
lies: 0.77% with M6 nearly lossless, 2.98% with V6 to V8 nearly lossless and 2.65% with M8 and M9 nearly
lossless. The analysis draws each partition's current about the middle of its M6 stripes (x = 52.03 um in the
west column), which are 0.288 um wide at 0.38 ohm/sq, and the lattice's VDD columns stood 20 and 30 um from
that line while a VSS column stood 5 um from it. Three layouts of bumps on the same grid read:

.. list-table::
   :header-rows: 1

   * - Bumps
     - Sites
     - VDD drop
     - VSS drop
   * - 50 um lattice of each rail, offset by 25 um
     - 85
     - 3.33%
     - below 2%
   * - columns 20 um apart, alternating rails, 10 um either side of each partition centre line
     - 114
     - 1.98%
     - 3.00%
   * - pairs of VDD and VSS columns 5 um apart, every 40 um from the partition centre line
     - 95
     - 1.35%
     - 1.18%

The alternating columns put the VSS pads over one M9 stripe each, because the stripes of each net are 10 um
apart. The pairs keep every pad midway between two stripes of its net and became the bump plan.

Top runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup (flow)
     - Routed hold (flow)
     - Result
   * - A
     - budget views, new grid and bumps, margins 20 ps setup and 25 ps hold
     - -33.3 ps
     - +11.5 ps
     - one short left between two host 1 pins on M6, so the final extraction stopped
   * - B
     - output buffer clocked by enables without ``rsp_ready``
     - -23.2 ps, TNS -1,104 ps
     - +25.0 ps
     - with the partition's own views -37.7 ps at the fetch port's count and head registers
   * - C
     - output buffer's next state worked out ahead of ``rsp_ready``, skid enables without ``in_valid``
     - stopped after global route at -130 ps
     - 
     - budget paths to far partitions with hold floors in the view
   * - D
     - registered weights and clear in the partition, 550 and 450 ps budgets, setup-only budget view
     - +22.3 ps, TNS 0
     - +25.1 ps
     - VDD drop 3.33% with the lattice
   * - E
     - push-qualified enables kept in the half stages
     - +21.8 ps, TNS 0
     - +25.1 ps
     - SIGNOFF PASS, flat timing missed on the top's port paths
   * - F
     - partitions' clock pins balanced by their mean register arrival
     - +21.7 ps, TNS 0
     - +25.1 ps
     - SIGNOFF PASS, flat setup missed by 0.5 ps
   * - G
     - run F from detailed routing, with a 40 ps setup margin in the repair after routing
     - +41.9 ps, TNS 0
     - +25.1 ps
     - SIGNOFF PASS, flat timing met

Run A's short lay between ``host1_req_addr[25]`` and ``host1_req_wdata[57]`` at (0.12, 126.66) on M6,
among the dense port pins of the west channel, where the router stopped improving after 20 rounds. The top's
hook after detailed routing now removes the wires of every net in the router's violation report and routes
them again from their global routes, which cleared that short in one round (a minute on eight threads).

Runs A and B missed on the fetch port, whose inputs have 500 ps outside the die. The reference register of
the port budget is clocked at 697 ps with late derating, while the fetch port's own clock gates are clocked
at 488 ps and its count registers at 591 ps with early derating, and an ASAP7 clock gate needs about 120 ps
of enable setup at the slow corner. ``rsp_ready`` reached every entry gate of the output buffer, and
``fetch_req_valid`` the port register's gates::

   Startpoint: fetch_rsp_ready (input port clocked by clk)
   Endpoint: gen_response[2].u_output.gen_entry[2].u_entry_gate.u_cell (rising clock gating-check end-point clocked by clk)
                            -69.4   slack (VIOLATED)

The output buffer's head and entries are now clocked by enables that ``rsp_ready`` does not reach, its next
state is worked out for both outcomes of ``rsp_ready`` ahead of it, and the port registers' clock gates no
longer wait for ``in_valid``. Review of the change found that the half stages then clocked their data
registers in every idle cycle, about 1,540 of 1,573 flops against about 200, so the push-qualified enables
stay wherever the input comes from a register (run E).

Flat timing and the clock tree
------------------------------

Run E passed its whole sign-off (SIGNOFF PASS, 29 checks, setup +14.9 ps, hold +22.2 ps, drop 1.35% on VDD
and 1.18% on VSS), and ``make check-flat-timing`` on it met every partition budget but missed on the top's
own port paths::

   | func | slow | setup | -73.2 | -228.5 | 5904 | 0 | 19.6 ps at u_bank7/rsp_grant[2] |
   | func | fast | hold  |  -8.7 |  -53.4 | 5792 | 0 | 17.1 ps at u_bank3/req0_ready |

The top alone met ``fetch_rsp_tag[5]`` by 27.8 ps. Its output delay counts from the register nearest the
mean clock arrival, which the top alone takes over its own registers (721 ps) and the flat run over all of
them. The partitions' registers averaged 637 to 683 ps, about 56 ps before the top's, because the top's tree
balanced each partition's clock pin by the view's latest insertion delay (363 ps) rather than the mean
register arrival (308 ps). The flat reference was then a partition register 49 ps earlier, with 52 ps less
clock reconvergence credit against the launching register. The budget view now states the mean as the
partition's insertion delay. The same flat script on each run's own extracted parasitics read:

.. list-table::
   :header-rows: 1

   * - Run
     - Flat setup (func, slow)
     - Flat hold (func, fast)
   * - E
     - -50.8 ps
     - -2.0 ps
   * - F
     - +3.5 ps
     - +10.3 ps

The flow's parasitics read 22 ps better on setup than sign-off's for run E, so run F was signed off and timed
flat again on sign-off's parasitics (below).

RTL freeze
----------

The RTL is frozen with runs F and G, which share it. Both levels reached GDS from it, each passed its whole sign-off run, and the
floorplan generators made the outline of the first full pass (264.17 x 497.07 um for ``cmb_top``,
104.06 x 114.21 um for ``cmb_bank``), which the outline at 2:1 later replaced (run record *Outline at 2:1,
spare cells and the ECO stage*). A later RTL change needs a reason from a report, a review
or a failing test.

Sign-off
--------

Run F passed its whole run with the partition's recorded run (``signoff run signoff/cmb_top.toml --record``),
and the partition's whole run passed on the registered settings and new budgets
(``signoff run signoff/cmb_bank.toml --record``)::

   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=25393 cell_area_um2=7485.6 power_mw=185.11 setup_slack_ns=0.023558 hold_slack_ns=0.022313
   SIGNOFF PASS cmb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=13737 cell_area_um2=3653.5 power_mw=22.26 setup_slack_ns=0.035985 hold_slack_ns=0.009443

The top's static drop read 1.35% on VDD and 1.18% on VSS, as the bump study gave, and DRC and LVS were clean.
``make check-own`` then ran the project's own scripts on both runs. Scan shift (all 132 chains), the four-state
reset check, the SLVT share (0% of 215,332 cells), the layout figures and the IR split (1.69% on VDD and
1.50% on VSS over both levels) passed. Flat timing read::

   | func  | slow | setup |  -0.5 |  -0.6 | 5904 | 0 | 34.6 ps at u_bank7/req0_wdata[15] |
   | func  | fast | hold  |  10.3 |   0.0 | 5792 | 0 | 14.7 ps at u_bank5/cfg_clear_last[7] |
   | shift | slow | setup | 654.9 |   0.0 | 5904 | 0 | 348.8 ps at u_bank2/scan_in[5] |
   | shift | fast | hold  |  10.3 |   0.0 | 5904 | 0 | 8.3 ps at u_bank6/scan_in[1] |

Every partition pin meets its budget in both modes at both corners. Two endpoints on the fetch port miss
setup, ``u_fetch_port.u_port_register.skid_data[27]`` by 0.5 ps and ``fetch_rsp_valid`` by 0.1 ps, both of
which the top alone meets. The layout figures at the slow corner were a flop insertion delay of 271 to 403 ps
in the partition and 589 to 721 ps in the top, and the top's rows were 27.8% filled by its own cells.

Not run: the partition's Liberty views against its layout at the top, which sign-off does not judge, and
``make signoff`` from a clean checkout in one go, whose parts ran here one by one.

Run G
-----

Both fetch port endpoints met by about 20 ps in the top alone, and the flat reference costs the fetch port's
paths up to 24 ps against it, so the repair after detailed routing now keeps 40 ps of setup in hand instead
of 20 (``TOP_ROUTE_SETUP_MARGIN``). Run G repeated run F from its global route with that margin, and the
flow's routed setup slack went from +21.7 ps to +41.9 ps for 54 um2 of cells. Its whole run and the own
scripts read::

   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=25393 cell_area_um2=7540.3 power_mw=185.17 setup_slack_ns=0.027248 hold_slack_ns=0.023997
   | func  | slow | setup |  11.2 |   0.0 | 5904 | 0 | 52.3 ps at u_bank0/req1_wdata[88] |
   | func  | fast | hold  |  10.3 |   0.0 | 5792 | 0 | 12.5 ps at u_bank4/req0_wdata[19] |
   | shift | slow | setup | 653.7 |   0.0 | 5904 | 0 | 352.5 ps at u_bank2/scan_in[5] |
   | shift | fast | hold  |  10.3 |   0.0 | 5904 | 0 | 8.7 ps at u_bank6/scan_in[1] |
   PASS flat: 4 of 4 runs timed, 0 misses

Flat timing of both levels with sign-off's parasitics now meets setup and hold in both modes at both corners,
and every partition pin meets its budget. Scan shift, the four-state reset check, the SLVT share (0% of
215,610 cells), the layout figures and the IR split passed on run G as well.

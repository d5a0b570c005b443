Top clock tree, routing and repair
==================================

These runs took the top with the partition's own views (slow and fast) and a 56 um
spine from placement to a routed, filled layout and GDS. The top's own flops are
scan flops on 19 ``clk`` chains of 413 or 414 flops and one ``apb_pclk`` chain of
88, stitched by location and reordered by clock leaf after the tree. Timing below
is the worst over the slow and fast corners, from the stage timing report
(``make top-timing TOP_STAGE=5_route``, or another saved stage).

Partition pins off the tracks
-----------------------------

The first global route with the partition's own abstract stopped at pin access. None of the 6,032
partition pins had an access point, since none lay on a track of its layer. The log lines stand in
``tools/log_excerpts.rst``.

The floorplan placed the partitions at their exact slots, which left their M4 and
M6 pins between tracks. Placed without ``-exact``, each partition moves up by at
most 0.13 um onto the tracks, and every pin is reached.

Clock gates ahead of their registers
------------------------------------

The tree is balanced against the insertion delay that the partition's slow view
states (300 ps at its latest register, 76 ps at its earliest). The partitions'
clock pins are reached at about 430 to 510 ps and the top's registers at about 830
ps, so the partitions' registers and the top's lie within about 60 ps of each other.
In the first tree each clock gate stood about 220 ps ahead of its registers, and
the enables that come from the ports missed::

   u_host1_port.u_stage_gate.u_cell/ENA                              -77.3 (VIOLATED)
   gen_response[2].u_output.gen_entry[1].u_entry_gate.u_cell/ENA     -61.2 (VIOLATED)

With the tree builder allowed to copy clock gates toward their registers (391
copies), the tree stage came within 7 ps of setup after repair. A round of the tree builder's own
balancing (``repair_clock_tree``) was tried and undone by the tool for no gain, and
a useful-skew allowance left the tree unchanged, so neither was kept.

Hold on extracted wires
-----------------------

Hold met at global route with a 10 ps margin, but the extracted route missed it at
the fast corner on the port paths. Global routing overstates the fast corner's
delay on the long wires from the port pins. The detailed routing stage now ends
with a repair on extracted wires, which keeps hold at its margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree, no gate copies
     - -77.3
     - -893.5
     - +10.0
     - 890 clock buffers
   * - clock tree, gate copies
     - -6.8
     - -6.8
     - +10.1
     - 496 clock buffers and 391 gate copies, 586 hold buffers
   * - global route, repaired
     - -47.9
     - -265.6
     - +10.7
     - overflow 124 tracks before repair, 1,241 over the adjusted capacity after it, all with free tracks; 933 more hold buffers
   * - detailed route, repaired on extracted wires
     - -21.2
     - -32.2
     - +10.0
     - 0 router violations, 6,975 um2 of top cells

Enable paths from the ports
---------------------------

In that run all five ends that still missed setup were clock gates of the fetch
port's output buffer, fed from the port ``fetch_rsp_ready``::

   clone_1_gen_response_2__u_output_gen_entry_1__u_entry_gate_u_cell/ENA   -21.2 (VIOLATED)
   clone_1_gen_response_2__u_output_gen_entry_3__u_entry_gate_u_cell/ENA    -5.0 (VIOLATED)
   gen_response[2].u_output.gen_entry[3].u_entry_gate.u_cell/ENA            -2.3 (VIOLATED)

The input counts its 500 ps from the mean arrival at the registers (790 ps), but the
gate took its clock at 564 ps, and ``rsp_ready`` runs through the pop, head-free
and load-push terms to every entry gate's enable. The same run also failed three
checks of sign-off::

   fail setup/func/SS: -0.029672 ns, fetch_rsp_ready to clone_1_..._gen_entry_1__u_entry_gate_u_cell/ENA
   fail hold/shift/SS: -0.013923 ns, scan_in[127] to u_host1_port.u_port_register.out_data[19]$_DFF_P_/SI
   fail slew/func/SS: 33 pins over; worst load_slew17772/A 0.3786 ns (at most 0.32), ..._u_limit_gate_u_cell/SE
   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

The flow held ``scan_en`` at 0, so it neither repaired shift hold nor sized the
scan enable tree. It now leaves ``scan_en`` free and gives the scan ports shift
mode's minimum delays, as the partition's flow does. Port buffering had taken the
delay cell HB1xp67 as its smallest buffer, and it now uses BUFx2. A hook adds a
kept buffer to each input that placement repair leaves bare (``apb_presetn``,
``host0_req_valid``, ``host1_req_valid``). The run after these changes used the
partition's later views, whose insertion delay is lower, and its tree reaches the
top's registers at about 630 ps. The fetch port's gate enables then meet by 35 ps.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree
     - +13.5
     - 0
     - +10.3
     - 375 clock buffers and 388 gate copies, 562 hold buffers
   * - global route, repaired
     - +0.3
     - 0
     - +10.6
     - overflow 348 before repair, 2,667 tracks over the adjusted capacity after it, all with free tracks; 709 more hold buffers
   * - detailed route, repaired on extracted wires
     - +16.2
     - 0
     - +10.1
     - 0 router violations, 6,941 um2 of top cells (49,858 cells)

Sign-off on the final layout (``signoff run signoff/cmb_top.toml --only
slack,electrical``) passed both checks, 36 of 36 slack items and 13 of 13
electrical items, with a setup slack of 25 ps and a hold slack of 9 ps over both
modes and all corners. It times the partition by its views, not flat. Its early
checks on the placed DEF (``--early build/top/placed.def``) passed lock, placement
(taps), exceptions, constrained and sdc. Its layout checks on the final layout
(``--only clocks,placement,routing,antenna,macros,grid``) passed clocks (16 of 16),
placement, routing, macros and grid, and antenna does not apply to the kit.

All 20 of the top's own chains run from ``scan_in`` to ``scan_out`` in the final
database, 19 of 413 or 414 ``clk`` flops and one of 88 ``apb_pclk`` flops, 7,940 in
all, and none ends on a synchronizer's first stage. No shift simulation was run.

Not run
-------

Sign-off ran only the checks named above. DRC, LVS, IR, power, equivalence and the
flat timing of both levels were not run. The floorplan was built with ``TOP_FLOORPLAN_ARGS="--spine-width
56"``, since the generator's default stays at the specification's 40 um.

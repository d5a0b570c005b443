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

The first global route with the partition's own abstract stopped at pin access::

   [ERROR DRT-0073] No access point for u_bank0/req0_ready (cmb_bank). 6032 pins have none
   ... 6032 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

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

Open paths
----------

All five ends that still miss setup are clock gates of the fetch port's output
buffer, fed from the port ``fetch_rsp_ready``::

   clone_1_gen_response_2__u_output_gen_entry_1__u_entry_gate_u_cell/ENA   -21.2 (VIOLATED)
   clone_1_gen_response_2__u_output_gen_entry_3__u_entry_gate_u_cell/ENA    -5.0 (VIOLATED)
   gen_response[2].u_output.gen_entry[3].u_entry_gate.u_cell/ENA            -2.3 (VIOLATED)

The input counts its 500 ps from the mean arrival at the registers (790 ps), but the
gate takes its clock at 564 ps, and ``rsp_ready`` runs through the pop, the
head-free and load-push terms to every entry gate's enable. A port input that goes
straight to a register, as the specification has it, would leave these paths the
whole cycle. The change belongs in the output buffer's RTL.

Not run
-------

Sign-off's own extraction and timing were run only on the final layout, with
``--only slack,electrical``. DRC, LVS, antenna and IR checks were not run. The
shift mode was not timed in these runs. The partition views used here are those
written before the partition's latest clock tree change, and the GDS merged is the
partition's later one with the same abstract.

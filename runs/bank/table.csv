run,record,stage reached,setup WNS (ps),TNS (ps),hold WNS (ps),overflow (tracks),DRC count,standard-cell area (um2),note
depth 6 placement,01_queue_depth_six,placement,+49.5,0,,,,3299,queue depth 6; 13655 cells with the 4 SRAMs and 6164 flops after synthesis; slacks before sign-off are the flow's own estimates
first clock tree,02_clock_tree_hold,clock tree,+20.3,0,+6.9,,,3665,hold repair stopped at its cap of 3491 buffers
delay cells freed in synthesis too,02_clock_tree_hold,global route,+30.1,0,,4,,3731,synthesis used 14 delay cells; 3581 plus 1500 hold buffers
chains in location order,02_clock_tree_hold,detailed route,+25.2,0,,1,0,3718,5081 hold buffers in all
chains in leaf order,03_signoff,sign-off,+62.4,0,+8.7,2,0,3542,2040 hold buffers; routed netlist not equal to the RTL (scan_out path moved)
scan_out paths kept,03_signoff,sign-off,+50.4,0,+9.4,6,0,3564,2323 hold buffers; SRAM clocks tapped two levels below the port

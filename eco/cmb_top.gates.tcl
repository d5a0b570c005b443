# Top level change of release 1.1

# A clear whose first offset is above its last now starts every bank that
# the wrapped range reaches. In 1.0 such a range starts no bank, and a range
# that does not wrap starts at least one, so "start and no bank started"
# is the wrapped case. A bank b (1 to 6) is still left out when the first
# offset's word in the bank is past word 511 and the last offset's is
# below word 0, which is CLEAR_FIRST[11:3] all ones, CLEAR_LAST[11:3] zero,
# CLEAR_FIRST[2:0] above b and CLEAR_LAST[2:0] below b. Banks 0 and 7 are
# always reached. The registers' QN pins give the offsets' complements.
proc start_flop {bank} {
  return "u_region_clear.clear_start\[$bank\]\$_SDFF_PP0_"
}
proc first_n {bit} {
  return [eco_net "u_registers.clear_first_offset\[$bit\]\$_SDFFE_PP0P_" QN]
}
proc last_n {bit} {
  return [eco_net "u_registers.clear_last_offset\[$bit\]\$_SDFFE_PP0P_" QN]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set started($bank) [eco_net [start_flop $bank] D]
}
set upper [list [start_flop 0] [start_flop 1] [start_flop 2] [start_flop 3]]
set lower [list [start_flop 4] [start_flop 5] [start_flop 6] [start_flop 7]]

# The 1.0 start terms arrive late, so the gates after them take the spares
# nearest the start registers first, the last gate of each bank before the
# rest. Their other inputs are declared here and built below.
set taken [eco_declare eco_clear_taken]
for {set bank 1} {$bank < 7} {incr bank} {
  set enable($bank) [eco_declare eco_clear_enable_$bank]
}
set enable(0) $taken
set enable(7) $taken

set none_upper [eco_declare eco_clear_none_upper]
set none_lower [eco_declare eco_clear_none_lower]

# each bank starts on the 1.0 rule, or on a wrap that reaches it
for {set bank 0} {$bank < 8} {incr bank} {
  set flop [start_flop $bank]
  set none [expr {$bank < 4 ? $none_upper : $none_lower}]
  set next_n [eco_logic aoi22 eco_clear_start_n_$bank [list $enable($bank) $none $started($bank) $started($bank)] \
    $flop $flop]
  set next [eco_logic inv eco_clear_start_$bank [list $next_n] $flop $flop]
  eco_move $flop D $next
}

# no bank started by the 1.0 rule, found in each half
foreach {bank next} {0 1 2 3 4 5 6 7} {
  set idle($bank) [eco_logic nor2 eco_clear_idle_$bank$next [list $started($bank) $started($next)] \
    [start_flop $bank] [start_flop $next]]
}
set busy_upper [eco_logic nand2 eco_clear_busy_upper [list $idle(0) $idle(2)] {*}$upper]
set busy_lower [eco_logic nand2 eco_clear_busy_lower [list $idle(4) $idle(6)] {*}$lower]
eco_logic nor2 $none_upper [list $busy_upper $busy_lower] {*}$upper
eco_logic nor2 $none_lower [list $busy_upper $busy_lower] {*}$lower

# Load each register output that the change reads with one gate only,
# the nearest free spare, since a long wire on a register's QN slows the
# 1.0 paths that start there.
set enable_gate [eco_net clone_1_u_region_clear_u_range_gate_u_cell ENA]
set reset_n [eco_logic inv eco_clear_reset_n [list [eco_net {u_core_reset.rst_n$_DFF_P_} QN]]]
set first_ones {}
set last_zero_n {}
foreach {low high} {3 4 5 6 7 8 9 10} {
  lappend first_ones [eco_logic nor2 eco_clear_first_ones_$low [list [first_n $low] [first_n $high]]]
  lappend last_zero_n [eco_logic nand2 eco_clear_last_zero_n_$low [list [last_n $low] [last_n $high]]]
}
set last_top [eco_logic inv eco_clear_last_top [list [last_n 11]]]
set first_top_n [first_n 11]
foreach bit {0 1 2} {
  set first_tap($bit) [eco_gate BUF eco_clear_first_n_$bit [list A [first_n $bit]]]
  set last_tap($bit) [eco_gate BUF eco_clear_last_n_$bit [list A [last_n $bit]]]
}

# start taken with the core out of reset, from the range gate's enable
set taken_n [eco_logic nand2 eco_clear_taken_n [list $enable_gate $reset_n]]
eco_logic inv $taken [list $taken_n]

# CLEAR_FIRST[11:3] all ones and CLEAR_LAST[11:3] zero
set first_low_n [eco_logic nand2 eco_clear_first_ones_low_n [lrange $first_ones 0 1]]
set first_high_n [eco_logic nand2 eco_clear_first_ones_high_n [lrange $first_ones 2 3]]
set last_low [eco_logic nor2 eco_clear_last_zero_low [lrange $last_zero_n 0 1]]
set last_high [eco_logic nor2 eco_clear_last_zero_high [lrange $last_zero_n 2 3]]
set first_ten [eco_logic nor2 eco_clear_first_ones_ten [list $first_low_n $first_high_n]]
set last_ten_n [eco_logic nand2 eco_clear_last_zero_ten_n [list $last_low $last_high]]
set ends [eco_logic nor2 eco_clear_ends [list $first_top_n $last_top]]
set ends_n [eco_logic nand2 eco_clear_ends_n [list $first_ten $ends]]
set short [eco_logic nor2 eco_clear_short [list $ends_n $last_ten_n]]
set short_n [eco_logic inv eco_clear_short_n [list $short]]

# CLEAR_FIRST[2:0] above b
set f0 $first_tap(0)
set f1 $first_tap(1)
set f2 $first_tap(2)
set above(1) [eco_logic nand2 eco_clear_first_above_1 [list $f2 $f1]]
set above(2) [eco_logic aoi22 eco_clear_first_above_2 [list $f2 $f1 $f2 $f0]]
set above(3) [eco_logic inv eco_clear_first_above_3 [list $f2]]
set above(4) [eco_logic aoi22 eco_clear_first_above_4 [list $f1 $f0 $f2 $f2]]
set above(5) [eco_logic nor2 eco_clear_first_above_5 [list $f2 $f1]]
set above_5_n [eco_logic inv eco_clear_first_above_5_n [list $above(5)]]
set above(6) [eco_logic nor2 eco_clear_first_above_6 [list $above_5_n $f0]]

# CLEAR_LAST[2:0] below b
set l0 $last_tap(0)
set l1 $last_tap(1)
set l2 $last_tap(2)
set below_2_n [eco_logic nand2 eco_clear_last_below_2_n [list $l2 $l1]]
set last_bit_0 [eco_logic inv eco_clear_last_bit_0 [list $l0]]
set below(1) [eco_logic nor2 eco_clear_last_below_1 [list $below_2_n $last_bit_0]]
set below(2) [eco_logic inv eco_clear_last_below_2 [list $below_2_n]]
set below_3_n [eco_logic aoi22 eco_clear_last_below_3_n [list $l2 $l1 $l2 $l0]]
set below(3) [eco_logic inv eco_clear_last_below_3 [list $below_3_n]]
set below(4) $l2
set below_5_n [eco_logic aoi22 eco_clear_last_below_5_n [list $l2 $l2 $l1 $l0]]
set below(5) [eco_logic inv eco_clear_last_below_5 [list $below_5_n]]
set below_6_n [eco_logic nor2 eco_clear_last_below_6_n [list $l2 $l1]]
set below(6) [eco_logic inv eco_clear_last_below_6 [list $below_6_n]]

# banks 1 to 6 enabled unless a short wrap leaves them out
for {set bank 1} {$bank < 7} {incr bank} {
  set flop [start_flop $bank]
  set reached_n [eco_logic nand2 eco_clear_reached_n_$bank [list $above($bank) $below($bank)] $flop]
  set skipped [eco_logic nor2 eco_clear_skipped_$bank [list $short_n $reached_n] $flop]
  eco_logic nor2 $enable($bank) [list $taken_n $skipped] $flop
}

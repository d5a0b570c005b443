# Partition change of release 1.1

# The clear engine starts on every request it takes while idle, since the
# top now starts only the banks that a range reaches and a wrapped range has
# its first word above its last. The next state of u_clear.active becomes
# its old next state or (requested and not active), which equals the new RTL
# for every input.
set active {u_clear.active$_SDFFE_PP1P_}
set requested {u_clear.requested$_SDFF_PP0_}
set active_next [eco_net $active D]

# take the request's true value
eco_gate INVx1 eco_clear_requested [list A [eco_net $requested QN]] $active

# start on a request while idle
eco_gate AOI22 eco_clear_next_n [list A1 $active_next A2 $active_next B1 eco_clear_requested B2 [eco_net $active QN]] $active
eco_gate INVx2 eco_clear_next [list A eco_clear_next_n] $active
eco_move $active D eco_clear_next

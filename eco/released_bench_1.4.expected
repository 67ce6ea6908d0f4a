workload PASS
ready_random PASS
stalls PASS
lag_apply PASS
reset_core PASS
reset_phase PASS
reset_ring PASS
ring_mix PASS
reset_both PASS
stamps PASS
overrun PASS
ring FAIL BENCH FAIL address 14 reads 0104

# the data inputs of lane 0's two lowest interpolated-sample flops swapped
set block [ord::get_db_block]
set low [[$block findInst {u_lane0.sample_q[0]$_DFF_P_}] findITerm D]
set high [[$block findInst {u_lane0.sample_q[1]$_DFF_P_}] findITerm D]
set low_net [$low getNet]
set high_net [$high getNet]
$low disconnect
$high disconnect
$low connect $high_net
$high connect $low_net

# The bad input of the clock slew check on the low-power layout. The leaf buffer of merge lane 0
# that clocks stage4_sum[11] becomes a BUFx2, so that its registers' clock edge slows past the slew
# limit while they stay within the insertion and skew limits. The block's bad input names a leaf
# that drives a single register in this tree, whose edge stays fast even behind the weakest buffer.
set block [ord::get_db_block]
set register [$block findInst {g_lane\[0\].u_lane.stage4_sum\[11\]$_DFF_P_}]
set buffer ""
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "planted: [$buffer getName] is now BUFx2_ASAP7_75t_L"

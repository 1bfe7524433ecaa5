# The bad input of the clock slew check on mre3. The leaf buffer of merge lane 0 that clocks
# stage4_sum[11] and 20 more registers becomes a BUFx2. Their clock edge then slows past the slew
# limit (about 79 ps at SS) while they stay within the insertion and skew limits, so only the slew
# fails. The block's bad input, the kit's weakest buffer, would also move the edge past the skew
# limit in mre3's tree.
set block [ord::get_db_block]
set register [$block findInst {g_lane\[0\].u_lane.stage4_sum\[11\]$_DFF_P_}]
set buffer ""
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "planted: [$buffer getName] is now BUFx2_ASAP7_75t_L"

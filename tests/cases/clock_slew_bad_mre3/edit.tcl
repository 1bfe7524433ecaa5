# The bad input of the clock slew check on mre3. The block's bad input makes the leaf buffer of
# g_lane[0].reset_lane the kit's weakest buffer; in mre3's tree that leaf's edge then comes about
# 100 ps later and the skew fails as well. Here the same leaf buffer becomes a BUFx2, which slows
# its edge past the slew limit (about 84 ps at SS) while its registers stay within the insertion
# and skew limits, so only the slew fails.
set block [ord::get_db_block]
set register [$block findInst {g_lane\[0\].reset_lane$_DFF_P_}]
set buffer ""
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "planted: [$buffer getName] is now BUFx2_ASAP7_75t_L"

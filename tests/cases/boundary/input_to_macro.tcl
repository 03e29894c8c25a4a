# Expected failure: input cmd0_valid
# The read enable of a history macro is taken off its register and joined
# to the cmd0_valid input, so an input path ends at a macro.
set block [ord::get_db_block]
set pin [[$block findInst u_subchannel0.u_history.u_history_rf.u_macro] findITerm ren_in]
$pin disconnect
$pin connect [[$block findBTerm cmd0_valid] getNet]

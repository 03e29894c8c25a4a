# ----------------------------------------------------------------------------
# routing_above_m7.tcl : signal routing allowed up to M9
# ----------------------------------------------------------------------------
# Expected failure: layers
set block [ord::get_db_block]
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M9] getRoutingLevel]

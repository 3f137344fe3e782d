# A routed database in which the core_clk pad's own net has lost the trunk rule.
read_db $::env(CHECK_SOURCE)

set net [[[[ord::get_db_block] findInst u_pad_core_clk] findITerm p2c] getNet]
$net setNonDefaultRule NULL

write_db $::env(CHECK_ODB)

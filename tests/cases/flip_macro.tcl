read_db $::env(CHECK_SOURCE_DB)
set inst [[ord::get_db_block] findInst u_posted_buf.u_ram_hi]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(CHECK_DB)

# A buffer created outside the edit commands, which the stage must refuse.
set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] fault_buffer]
$buffer setLocation 0 0
$buffer setPlacementStatus PLACED

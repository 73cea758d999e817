# Global placement checks again

source flow/wfq/setup.tcl
source flow/lib/kit.tcl
set out $::env(FLOW_BUILD)
read_db [file join $out global.odb]
source flow/lib/open.tcl
source flow/lib/timing.tcl
set block [ord::get_db_block]
source flow/lib/global_checks.tcl

source flow/open.tcl

# The RTL ties the scan outputs low, so they leave the copy that is compared
# with it. Their buffers then drive nothing.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(FLOW_OUT)/$::env(FLOW_DESIGN).v

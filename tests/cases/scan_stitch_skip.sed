# ============================================================================
# scan_stitch_skip.sed : stitching that leaves one flop in each chain out
# ============================================================================
# expect: FLW-0067
s/^    scan_reconnect \[\$inst findITerm SCD\] \$data_net$/    if {[llength $members] != 7} { scan_reconnect [$inst findITerm SCD] $data_net }/

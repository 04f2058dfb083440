# =============================================================================
# clock_targets.tcl : clock targets of the tree and global-route stages
# =============================================================================

# Latest clk_core sink, worst clock slew, and SRAM lead window, in ns, at the
# slow corner with the derates of the constraints. doc/flow.rst derives them.
#                        latest  slew  lead
set clock_target(cts)    {2.50   0.40  0.72 0.78}
set clock_target(groute) {2.50   0.40  0.70 0.80}

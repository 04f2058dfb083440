# =============================================================================
# clock_targets.tcl : clock targets of the tree and global-route stages
# =============================================================================

# Latest clk_core sink and worst clock slew, in ns, at the slow corner with
# the derates of the constraints: the limits on the extracted layout (2.7
# and 0.5 ns) moved by the stage's shift to extraction in run release_1_1,
# less 0.20 and 0.10 ns kept for the ECO and for scatter between trees.
# doc/flow.rst (section 5.7) derives them.
#                        latest  slew
set clock_target(cts)    {2.65   0.41}
set clock_target(groute) {2.88   0.45}

# SRAM clock lead. A stage's estimate reads a lead longer than extraction
# does, by an amount that depends on the macro's kind. Fitted on run
# release_1_4, the first with the SRAM clock pins' diodes, its tree stage's
# estimate with the diodes in place read octave SRAM leads longer by a mean
# of 0.056 ns and capture SRAM leads by 0.021 ns than the ECO's first
# extraction, and global route by 0.183 and 0.085 ns. Each stage therefore
# holds a lead to 0.75 ns plus the offset of the macro's kind, within a
# half window: the tree stage's settling window, and at global route the
# specified 0.05 ns plus the standard deviation of the octave SRAMs' shift
# there in run release_1_1 (0.055 ns).
#                        octave  capture  half window
set lead_offset(cts)    {0.06    0.02     0.03}
set lead_offset(groute) {0.18    0.09     0.11}

# The lead that a stage aims at for one macro, and its half window
proc lead_aim {stage inst} {
    global lead_offset capture_master
    lassign $lead_offset($stage) octave capture half
    set offset [expr {[[$inst getMaster] getName] eq $capture_master ? $capture : $octave}]
    return [list [expr {0.75 + $offset}] $half]
}

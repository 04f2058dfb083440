# =============================================================================
# synth.tcl : Yosys synthesis to the slow-corner Liberty
# =============================================================================

yosys -import

set flow_dir  $::env(FLOW_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
source $flow_dir/tech/cells.tcl

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
read_liberty -lib $slow_lib
foreach macro $macros {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set cell_names [concat $macros [regexp -all -inline {sg13g2_\w+} [exec grep -o {cell *( *sg13g2_[a-z0-9_]*} $slow_lib]]]
set blackboxes {}
foreach name [lsort -unique $cell_names] {
    lappend blackboxes --blackboxed-module $name
}
read_slang --top derby_dmap --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top derby_dmap

# -----------------------------------------------------------------------------
# Coarse, one module per unit
# -----------------------------------------------------------------------------
# Synth's own steps, run with opt -keepdc and without opt_mem_widen, so that
# every RTL register keeps its name. Plain opt merges flops of equal next state
# and opt_mem_widen files a register array under the name of its first word,
# and the sign-off comparison with the RTL matches neither.
proc coarse {args} {
    yosys proc
    check
    if {"-flatten" in $args} { flatten }
    opt_expr -keepdc
    opt_clean
    check
    opt -keepdc -nodffe -nosdff
    fsm
    opt -keepdc
    wreduce -keepdc
    peepopt
    opt_clean
    alumacc
    share
    opt -keepdc
    opt_mem
    opt_mem_priority
    opt_mem_feedback
    memory_bmux2rom
    memory_dff
    opt_clean
    memory_share
    opt_clean
    memory_collect
    opt_clean
}

coarse

# The units under the top keep their hierarchy, so that their cells can be
# counted, and everything below them is flattened into them.
set units [lsort -unique [regexp -all -inline {\S+} [tee -q -s result.string select -list-mod derby_dmap/c:* %x:+\[*\] %ci0 %M]]]
foreach unit $units {
    if {$unit eq "derby_dmap" || [string match "\$*" $unit]} continue
    setattr -mod -set keep_hierarchy 1 $unit
}
coarse -flatten

# -----------------------------------------------------------------------------
# Fine and mapping
# -----------------------------------------------------------------------------
opt -keepdc -fast -full
memory_map
opt -keepdc -full

# Carry chains become Kogge-Stone trees: a ripple adder of 48 bits alone takes
# a whole period at the slow corner.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -keepdc -fast

# Flops that can only hold a constant are dropped, as plain opt would do.
opt_dff

# Registers are named after the nets that they drive, as in the RTL.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $tech(dont_use) {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# ABC maps for delay with its standard-cell mapper, then buffers and sizes.
# Its default &nf script recovers area once its own wireless delay estimate
# meets the period, which left carry chains over a full period after placement.
setundef -zero
abc -script {+strash;dc2;dch,-f;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} -liberty $slow_lib {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)

# -----------------------------------------------------------------------------
# Reports, then flatten and write
# -----------------------------------------------------------------------------
tee -o $flow_dir/reports/synth_check.txt check -assert -mapped
tee -o $flow_dir/reports/synth_units.txt stat -liberty $slow_lib -top derby_dmap

# Mapped cells get public names, so that they keep their unit's name as a
# prefix once flattened.
yosys rename -enumerate -pattern _%_ t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $flow_dir/reports/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v

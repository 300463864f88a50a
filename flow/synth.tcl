# Synthesis: RTL to a flat netlist on the slow-corner cells
yosys -import
source [file join [file dirname [info script]] settings.tcl]

# Black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_verilog -sv $phy_blackbox

# RTL
# Memories are never inferred. Every SRAM is an instance in its wrapper, and
# the FIFOs clock each entry through its own gate, which memory_map refuses.
cd $project_dir
read_slang --no-implicit-memories --top $design -G VC_COUNT=$vc_count {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Pads, macros and the PHY stay even where nothing reads them yet
setattr -set keep 1 {t:sg13g2_IOPad*} {t:RM_IHPSG13_*} t:serdes_phy

# Generic synthesis, flattened with dotted instance names
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
opt -purge

# No latches are expected anywhere
select -assert-none {t:$_DLATCH*} {t:$_SR_*}

# Register names on the flops
# The kit has no set flop, so a register that resets to 1 is mapped to a reset
# flop between inverters, and ABC takes its name away with them. Every flop is
# named after its register here, in the form that the sign-off rtl check reads
# (free_words[130]$_DFF_PN1_). Renaming only some of them reorders ABC's inputs
# and changes its mapping. Tcl has a rename of its own, hence the yosys prefix.
splitnets
yosys rename -wire {t:$_DFF*}

# Technology mapping
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_slow_lib {*}$dont_use_args
opt
abc -liberty $stdcell_slow_lib -D $clock_period_ps {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# Cells take the names of the nets they drive, so registers keep theirs. Only
# the set flops keep the names given before mapping. The others go back to the
# form that the place and scan stages match (frame_length[0]_sg13g2_dfrbpq_1_Q).
yosys rename -hide {c:*$_DFF*} {c:*$_DFF_??1_} %d {c:*$_DFFE_??1?_} %d
autoname

# Checks and reports
tee -o $result_dir/1_synth_check.rpt check -assert
tee -o $result_dir/1_synth_cells.rpt stat -liberty $stdcell_slow_lib
select -assert-none {t:$*}

write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v

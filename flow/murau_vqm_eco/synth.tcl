# Synthesis of the ECO logic alone

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set output $::env(ECO_NETLIST)

# Read the slow-corner cells: SLVT for the logic, LVT for the flops as in the frozen top
# The 13 x 8 multiply missed the period by 230 ps on the routed layout in LVT. Its few hundred gates in SLVT keep
# the top well under its SLVT cap.
set liberty_files {}
foreach group {AO INVBUF OA SIMPLE} {
  set packed [glob $libs/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib.gz]
  set unpacked [file rootname $output].[file tail [file rootname $packed]]
  exec gzip -dc $packed > $unpacked
  lappend liberty_files $unpacked
}
set sequential $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend liberty_files $sequential

# Cells that the frozen flow may not use, as the Makefile's list
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
  lappend dont_use -dont_use $pattern
}

# Elaborate and map
foreach file $liberty_files {
  read_liberty -lib -ignore_miss_func $file
}
read_slang eco/vqm_dlm_eco.sv --top vqm_dlm_eco
hierarchy -check -top vqm_dlm_eco
synth -top vqm_dlm_eco -flatten
opt -purge

# Name each flop after the register bit that it holds
splitnets -ports
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $sequential {*}$dont_use
opt

# Map with the flow's delay script. yosys's own script left the multiply 4 ps short of the period before any wire.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 833 -liberty [lindex $liberty_files 0] {*}[concat {*}[lmap file [lrange $liberty_files 1 end] {list -liberty $file}]] {*}$dont_use
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_SL H -locell TIELOx1_ASAP7_75t_SL L
opt_clean -purge

stat -liberty $sequential {*}[concat {*}[lmap file [lrange $liberty_files 0 end-1] {list -liberty $file}]]
check -assert
write_verilog -noattr -noexpr -nohex -nodec $output

yosys -import

set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)

# CELLS KEPT AS BOXES
read_liberty -lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty -lib $platform_dir/lib/NLDM/fakeram7_64x256.lib

# READ RTL
# The tile is a hard macro at this level, so its flops are counted in its own netlist.
read_slang --top pea_top --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top pea_top
blackbox pea_tile*

# GENERIC FLOPS
synth -top pea_top -flatten -noabc
opt_clean -purge
splitnets
write_verilog -noexpr -noattr $netlist

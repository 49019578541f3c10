# Flat Verilog-2005 netlist of the RTL for the four-state reset simulation
#
# Icarus cannot elaborate two constructs of the RTL: a genvar inside a
# conditional operator on a port (the clamp enables in fec_top) and a write to
# a two-dimensional packed array with loop indices (eng_select in sym_in).
# Yosys elaborates the RTL with read_slang instead and writes it out flat, with
# every register still a behavioural always block and no optimization at all,
# because opt passes may turn undefined values into constants and hide the X
# that the simulation looks for.
yosys -import

set rtl_dir $::env(XRESET_RTL)
set netlist $::env(XRESET_NETLIST)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# black boxes: SRAM macros and the kit cells behind the wrappers
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib $sram_lib/${macro}_typ_1p20V_25C.lib
}
read_verilog -lib {*}[lsort [glob $::env(XRESET_MODELS)/*.v]]

# sources: the package first
set package $rtl_dir/fec_pkg.sv
set modules [lsearch -all -inline -not -exact [lsort [glob $rtl_dir/*.sv]] $package]
read_slang --threads 1 --top fec_top $package {*}$modules
hierarchy -check -top fec_top

# Constant case tables come out of read_slang as ROMs with initial contents.
# memory_map turns them back into logic, so the netlist holds no initial block.
# proc needs its prefix here, since the import leaves Tcl's own proc in place.
yosys proc -norom
flatten
memory_map -rom-only
bwmuxmap

write_verilog -noattr $netlist

# parameters (name=value) follow the top, and -- ends them
lassign $argv out_dir threads top
set divider [lsearch -exact $argv --]
set parameters [lrange $argv 3 [expr {$divider - 1}]]
set sources [lrange $argv [expr {$divider + 1}] end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# cells and register settings as in the synthesis of the block
set_dont_use {
  sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_* sg13g2_dfrbpq_2
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_dlygate4sd*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# no constraints, so the unit is built for area
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

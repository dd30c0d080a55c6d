# ======================================================================
# ir.tcl : sor_slice static drop of a placed or routed stage
# ======================================================================

source flow/lib/session.tcl
source flow/sor_slice/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
open_stage $build_dir/$stage.odb
file mkdir $build_dir/reports
estimate_parasitics -placement

# Vectorless stand-in for the power virus: random data on every input,
# a quarter of the internal nodes toggling, and the banks at the
# specification's 3.0 mW each. The figures are estimates.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.25
foreach bank [block_instances fakeram_256x128] {
  set_pdnsim_inst_power -inst [$bank getName] -power 0.003 -corner ss
}
report_power -scene ss > $build_dir/reports/ir_$stage.power.rpt

# The slice is fed over its M6 pins, where the top's M7 straps land.
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0.0  -corner ss
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type FULL \
    -voltage_file $build_dir/reports/ir_$stage.$net.csv
}

# openroad -exit -no_init flow/ir_estimate.tcl, with IR_DB (a placed
# database) in the environment; the currents are estimates at peak power,
# set on each instance, since no workload activity exists yet

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(IR_DB)
source $::env(FLOW_DIR)/setup.tcl
source $platform/setRC.tcl

# logic power over the placed cells by area
set cells {}
set total 0.0
foreach inst [$::chip_block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$inst isPlaced]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst $area
    set total [expr {$total + $area}]
  }
}
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(FLOW_IR_LOGIC_W) * $area / $total}]
}

# set 0 is being scanned (four reads and four clears a cycle for 726 of
# 1000 cycles), set 1 takes the writer's read and write.
foreach inst [chip_macros] {
  set role [macro_role $inst]
  if {$role eq "fifo"} {
    set power $::env(FLOW_IR_FIFO_W)
  } elseif {[lindex $role 0] == 0} {
    set power $::env(FLOW_IR_SCANNED_W)
  } else {
    set power $::env(FLOW_IR_WRITTEN_W)
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.volt
}

Olney-PWG ECO constraints: hold uncertainty 10 ps, transition limit 150 ps

diff -ru a/constraints/olney_pwg_func.sdc b/constraints/olney_pwg_func.sdc
--- a/constraints/olney_pwg_func.sdc
+++ b/constraints/olney_pwg_func.sdc
@@ -4,7 +4,7 @@
 create_clock -name core_clk -period 1041.6 [get_ports core_clk]
 create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
 set_clock_uncertainty -setup 30.0 [all_clocks]
-set_clock_uncertainty -hold 5.0 [all_clocks]
+set_clock_uncertainty -hold 10.0 [all_clocks]
 
 # Scan held off: the functional mode never shifts, and the reset synchronizers are not bypassed
 set_case_analysis 0 [get_ports scan_en]
@@ -24,7 +24,7 @@
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
 
 # Slew limit
-set_max_transition 200.0 [current_design]
+set_max_transition 150.0 [current_design]
 
 source /opt/signoff/sdc.tcl
 set core_outside [at_mean_arrival core_clk]
diff -ru a/constraints/olney_pwg_shift.sdc b/constraints/olney_pwg_shift.sdc
--- a/constraints/olney_pwg_shift.sdc
+++ b/constraints/olney_pwg_shift.sdc
@@ -4,7 +4,7 @@
 create_clock -name core_clk -period 10000.0 [get_ports core_clk]
 create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
 set_clock_uncertainty -setup 30.0 [all_clocks]
-set_clock_uncertainty -hold 5.0 [all_clocks]
+set_clock_uncertainty -hold 10.0 [all_clocks]
 
 # Shift: scan_en holds every scan flop on its chain and opens every clock gate
 set_case_analysis 1 [get_ports scan_en]
@@ -29,7 +29,7 @@
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
 
 # Slew limit
-set_max_transition 200.0 [current_design]
+set_max_transition 150.0 [current_design]
 
 source /opt/signoff/sdc.tcl
 set core_outside [at_mean_arrival core_clk]

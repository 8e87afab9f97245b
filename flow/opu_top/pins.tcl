# opu_top pin sides, by interface
source $::env(OPU_FLOW_DIR)/plan.tcl

set plan [opu_plan]
set control [dict get $plan control]
lassign [dict get $plan spine] spine_bottom spine_top
set middle [expr {($spine_bottom + $spine_top) / 2}]
set west_end [expr {$control - 1}]

# west edge: box input below the clock, predicate above it
# The 450 box pins reach 45 um below the spine, because on the spine's lower
# half alone they crowded the west intake stack's pins (TC3).
set_io_pin_constraint -pin_names {box_valid box_data[*] box_ready} \
  -region left:[expr {$spine_bottom - 45}]-[expr {$middle - 3}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names {pred_valid pred_tag[*] pred_visible pred_ready} \
  -region left:[expr {$middle + 3}]-[expr {$spine_top - 1}]

# south edge, under the control column: block updates
set_io_pin_constraint -pin_names {upd_valid upd_level[*] upd_x[*] upd_y[*] upd_data[*]
  upd_done_draw[*] upd_ready} -region bottom:1-$west_end

# north edge, over the control column: control port, its clock and reset, test
set_io_pin_constraint -pin_names {s_axi_* aclk aresetn test_mode scan_en scan_in[*] scan_out[*]} \
  -region top:1-$west_end

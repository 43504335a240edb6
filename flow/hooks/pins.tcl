# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Descriptors on the west edge, middle third, beside the ingress
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$height / 3}] [expr {2 * $height / 3}]] \
  -pin_names [get_ports {desc_valid desc_ready desc_data[*]}]

# Dispatch and credits on the east edge, between the store rows
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {0.3 * $height}] [expr {0.7 * $height}]] \
  -pin_names [get_ports {disp_valid disp_data[*] crd_return[*]}]

# Feedback on the north edge, over the west third near the estimate macros
set_io_pin_constraint -region [format "top:%.3f-%.3f" 0 [expr {$width / 3}]] \
  -pin_names [get_ports {ack_valid ack_data[*]}]

# AHB, resets and test controls in the middle of the south edge
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$width / 3}] [expr {2 * $width / 3}]] \
  -pin_names [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*]
    hreadyout hresp fab_clk core_rst_n fab_rst_n scan_en test_mode}]

# Scan ports anywhere on the south edge, near the ends of their chains
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 0 $width] \
  -pin_names [get_ports {scan_in[*] scan_out[*]}]

# The core clock enters on the south edge towards the east, so that the
# dispatcher sits close to the root of its tree
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set pitch [expr {double([$layer getPitchX]) / $dbu}]
set clock_x [expr {round(2 * $width / 3 / $pitch) * $pitch}]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $clock_x 0] \
  -pin_size [list [expr {double([$layer getWidth]) / $dbu}] [expr {2 * $pitch}]]

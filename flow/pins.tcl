# pin regions by interface: snap_ on the west edge below the store column, the rest on the south edge
# clear of table B; nothing on the north, east or notch edges. Reads the placed memories.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

proc lowest_macro_edge {master} {
  set lowest {}
  foreach inst [[floorplan::block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set y [floorplan::to_um [[$inst getBBox] yMin]]
      if {$lowest eq "" || $y < $lowest} {
        set lowest $y
      }
    }
  }
  return $lowest
}

lassign [floorplan::die] die_x0 die_y0 die_x1 die_y1
set side [expr {$die_x1 - $die_x0}]
set column_bottom [lowest_macro_edge RM_IHPSG13_1P_256x64_c2_bm_bist]
set table_b [lindex [floorplan::find_macros RM_IHPSG13_1P_256x32_c2_bm_bist {u_table_b}] 0]
set table_b_west [floorplan::to_um [[$table_b getBBox] xMin]]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

# west: snapshot stream into ingest, below the store column
set_io_pin_constraint -region left:[span [expr {0.03 * $side}] [expr {$column_bottom - 20.0}]] \
  -pin_names [port_names {snap_valid snap_ready snap_last snap_data[*] snap_desc[*]}]

# south: register port and clocks by the register block, results by result, between gather and refine
set_io_pin_constraint -region bottom:[span [expr {0.36 * $side}] [expr {0.52 * $side}]] \
  -pin_names [port_names {csr_req csr_ack csr_we csr_addr[*] csr_wdata[*] csr_rdata[*]}]
set_io_pin_constraint -region bottom:[span [expr {0.52 * $side}] [expr {0.56 * $side}]] \
  -pin_names [port_names {clk_core clk_csr rst_n}]
set_io_pin_constraint -region bottom:[span [expr {0.56 * $side}] [expr {0.70 * $side}]] \
  -pin_names [port_names {res_valid res_ready res_data[*]}]

# south: test pins anywhere west of table B, by the chain ends
set_io_pin_constraint -region bottom:[span [expr {0.01 * $side}] [expr {$table_b_west - 20.0}]] \
  -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]

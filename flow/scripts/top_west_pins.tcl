# West pins, placed by the flow's pin placer against the cells that it has
# placed. The mesh-shader and east pins are fixed at the floorplan.
set_io_pin_constraint -region left:* -pin_names \
    [get_ports {disp_valid disp_ready disp_data[*] ring_in[*] clk_core clk_ring rst_core_n rst_ring_n scan_en scan_in[*]}]

# West pins, placed by the flow's pin placer against the cells that it has
# placed. The mesh-shader and east pins are fixed at the floorplan. The
# partitions' scan inputs (bits 8 and up) come in here; the top's own eight
# chains start on the east edge, beside the output FIFO that holds most of
# their flops.
set partition_scan_in {}
foreach port [get_ports {scan_in[*]}] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    if {$bit >= 8} {
        lappend partition_scan_in $port
    }
}
set_io_pin_constraint -region left:* -pin_names [concat \
    [get_ports {disp_valid disp_ready disp_data[*] ring_in[*] clk_core clk_ring rst_core_n rst_ring_n scan_en}] \
    $partition_scan_in]

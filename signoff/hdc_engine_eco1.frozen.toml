# HDC engine release 1.1 cells that the ECO changes
# Written by flow/lib/eco_changes.py from the ECO's final layout against release 1.0's. Fill cells are
# not compared by the frozen check, so they are not listed, and neither are cells resized in place.

[frozen]
except = [
    # Cells of the old cones that no longer drive anything, taken out
    "_099134_",
    "_099137_",
    "_099138_",
    "_099202_",
    "_099203_",
    "_099204_",
    "_122858_",
    "_122859_",
    "_122860_",
    "_122861_",
    "_154271_",
    "_154272_",
    "_154273_",
    "_154274_",
    "_154275_",
    "_154276_",
    "_154277_",
    "_154278_",
    "_154279_",
    "_154280_",
    "_165503_",
    "_165504_",
    "_166010_",
    "rebuffer61",
    # Released cells that were resized and moved by the legalizer or by repair
    "_160668_",
    "_167354_",
    "_167392_",
    "_167401_",
    "_167403_",
    "_167408_",
    "rebuffer14521",
    "rebuffer14549",
    "rebuffer2221",
    "rebuffer5457",
    "rebuffer5464",
    "rebuffer5474",
    "rebuffer6664",
    "rebuffer6736",
    "rebuffer6738",
    "rebuffer7005",
    "rebuffer7007",
    "rebuffer7022",
    "rebuffer7538",
    "rebuffer8357",
    "remap16905",
    "u_cfg_ring.frame_address[2]$_DFFE_PP_",
    "u_cfg_ring.u_transfer.strip_start$_SDFF_PP0_",
    # New flops, the new sinks of the clock tree
    "u_cfg_ring.out_relu_reg$_SDFFE_PP0P_",
    "u_layer3.g_relu.compute_relu$_DFFE_PP_",
    "u_layer3.g_relu.drain_relu$_DFFE_PP_",
    "u_layer3.g_relu.fetch_relu$_DFFE_PP_",
    "u_layer3.g_relu.lane_relu$_DFFE_PP_",
    "u_residual_out.pix_relu[0]$_DFFE_PP_",
    "u_residual_out.pix_relu[1]$_DFFE_PP_",
    "u_residual_out.pix_relu[2]$_DFFE_PP_",
    "u_residual_out.pix_relu[3]$_DFFE_PP_",
    "u_scheduler.table_relu[0]$_DFFE_PP_",
    "u_scheduler.table_relu[1]$_DFFE_PP_",
    "u_scheduler.table_relu[2]$_DFFE_PP_",
    "u_scheduler.table_relu[3]$_DFFE_PP_",
]

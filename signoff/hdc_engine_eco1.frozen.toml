# HDC engine release 1.1 cells that the ECO changes
# Written by flow/lib/eco_changes.py from the ECO's final layout against release 1.0's. Fill cells are
# not compared by the frozen check, so they are not listed.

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
    # Released cells that the ECO resized or that the legalizer or repair moved
    "_099016_",
    "_099017_",
    "_099356_",
    "_099365_",
    "_109052_",
    "_123731_",
    "_123766_",
    "_123859_",
    "_123943_",
    "_123974_",
    "_123975_",
    "_123978_",
    "_123984_",
    "_124002_",
    "_124004_",
    "_124043_",
    "_124045_",
    "_124074_",
    "_124077_",
    "_152627_",
    "_152631_",
    "_160632_",
    "_160668_",
    "_160723_",
    "_165522_",
    "_165555_",
    "_165567_",
    "_167148_",
    "_167354_",
    "_167396_",
    "_167408_",
    "_168303_",
    "_168323_",
    "_168772_",
    "_168787_",
    "hold17336",
    "hold18014",
    "hold18110",
    "hold18112",
    "hold19357",
    "hold19978",
    "input8985",
    "rebuffer14496",
    "rebuffer14511",
    "rebuffer14521",
    "rebuffer14549",
    "rebuffer15457",
    "rebuffer1840",
    "rebuffer2216",
    "rebuffer2220",
    "rebuffer23421",
    "rebuffer5457",
    "rebuffer5464",
    "rebuffer5465",
    "rebuffer5474",
    "rebuffer6663",
    "rebuffer6664",
    "rebuffer6736",
    "rebuffer6738",
    "rebuffer7005",
    "rebuffer7006",
    "rebuffer7007",
    "rebuffer7518",
    "rebuffer7538",
    "rebuffer8357",
    "remap12655",
    "remap13061",
    "remap16905",
    "u_cfg_ring.frame_address[0]$_DFFE_PP_",
    # New flops, the new sinks of the clock tree, and the leaves that take them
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
    "clkbuf_leaf_124_clk",
    "clkbuf_leaf_125_clk",
    "clkbuf_leaf_129_clk",
    "clkbuf_leaf_133_clk",
    "clkbuf_leaf_159_clk",
    "clkbuf_leaf_170_clk",
    "clkbuf_leaf_174_clk",
    "clkbuf_leaf_176_clk",
    "clkbuf_leaf_194_clk",
    "clkbuf_leaf_5_ring_clk",
]

violation type: Metal Spacing
	srcs: net:VSS net:clknet_0_u_classify.u_tree_flops.u_level3.g_node\[6\].gated_clk
	bbox = (25.0060, 113.9490) - (25.0430, 113.9760) on Layer M2

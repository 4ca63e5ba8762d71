# Top steps before global routing

# Keep the clock trunk on the thick layers
{*}$::env(TOP_NET_LAYERS) $::env(CLOCK_TRUNK_LAYERS) [get_nets {clk_trunk_net_* clk_pad_net_* clk_route_pad_net_* clk_tap_u_slice*}]

source $::env(FLOW_DIR)/sayama_aa/antenna_diodes.tcl

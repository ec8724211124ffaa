# ==============================================================================
# pin_order.cfg : ccpe pin order by edge
# ==============================================================================
# One port a line, west to east on the north and south edges and south to
# north on the west edge. Bus bits run from bit 0 at the west or south end.

# ------------------------------------------------------------------------------
# North, router
# ------------------------------------------------------------------------------
north  net_rx_credit
north  net_rx_ready
north  net_rx_valid
north  net_rx_vc
north  net_rx_flit
north  net_link_up
north  net_peer_up
north  net_tx_flit
north  net_tx_vc
north  net_tx_valid
north  net_tx_ready
north  net_tx_credit

# ------------------------------------------------------------------------------
# South, memory controller
# ------------------------------------------------------------------------------
south  mem_req_valid
south  mem_req_ready
south  mem_req_data
south  mem_rsp_valid
south  mem_rsp_ready
south  mem_rsp_data
south  mem_link_up
south  mem_peer_up

# ------------------------------------------------------------------------------
# West, clock, reset, scan and BIST
# ------------------------------------------------------------------------------
# clk stands at the centre of the edge.
west   scan_out
west   bist_fail
west   bist_done
west   bist_mode
west   rst_n
west   clk
west   test_mode
west   scan_en
west   scan_in

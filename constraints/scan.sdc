# scan_out
# The chain's last flop reaches scan_out only while shifting, at 40 ns, which
# is four periods of the flow's clk. Other paths of the chain meet 10 ns.
set_multicycle_path 4 -setup -to [get_ports scan_out]
set_multicycle_path 3 -hold -to [get_ports scan_out]

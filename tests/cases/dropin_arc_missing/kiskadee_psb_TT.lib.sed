# noc_clk without its max_clock_tree_path arc
/^    pin("noc_clk") {$/,/^    }$/s/timing_type : max_clock_tree_path;/timing_type : combinational;/

# A min_clock_tree_path value that is no number
/timing_type : min_clock_tree_path;/,/values(/s/values("\([0-9.]*\),/values("\1x,/

# Every clock tree path value of clk 12 ps later
BEGIN { clock = "clk"; later = 12 }
/^ *pin\(/ { inside = ($0 ~ "pin\\(\"" clock "\"\\)") }
/^ *timing\(\)/ { tree = 0 }
/timing_type : (min|max)_clock_tree_path;/ { tree = inside }
tree && /values\("/ {
    start = index($0, "values(\"") + 8
    stop = index($0, "\")")
    count = split(substr($0, start, stop - start), delays, ",")
    row = ""
    for (k = 1; k <= count; k++) row = row (k > 1 ? "," : "") sprintf("%.2f", delays[k] + later)
    $0 = substr($0, 1, start - 1) row substr($0, stop)
}
{ print }

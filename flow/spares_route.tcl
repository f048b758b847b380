# ============================================================================
# spares_route.tcl    Free areas opened to fill after routing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
load_stage_corners 12_route_top

# The areas kept free of logic stay blocked through placement and routing.
# Their blockages turn soft here, so that fill covers their rows as it
# covers every other row, and the final layout still records them.
set block [ord::get_db_block]
set softened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]
            && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            $blockage setSoft
            incr softened
            break
        }
    }
}
puts "spares: $softened placement blockages over rows made soft"

save_stage 12_route_top
